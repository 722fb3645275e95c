r11 tile stage balance
======================

Run r03 left the slack spread of the multiply, sum and round stages (edges 8 to 13) to chance: the same RTL gave 39 to 105 ps over synthesis margins, and a signal rename moved it from 50 to 98 ps. This run found why, and added a balancing step to the tile's placement and tree stages. The RTL is unchanged.

Measurement
-----------

The spread check timed every layout with placement estimates and ideal clocks, a routed one too. It now reads the routed tile's extracted parasitics and built tree, and fails when they are missing or belong to another layout. On the routed tile of commit a294f38 it gave 71.1 ps where the old reading gave 64.2 ps:

.. list-table::
   :header-rows: 1

   * - Edge
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - worst setup slack (ps)
     - 268.1
     - 218.9
     - 248.6
     - 215.7
     - 214.5
     - 197.0

Diagnosis
---------

The coefficient trees of stage 8 do vary. Each bit of ``coefficient_copy`` drives 16 or 17 partial-product gates, and synthesis splits that load between the flop's QN and one inverter differently from run to run. Timing-driven global placement then leaves 378 repeaters that it put in while the cells were still spread out, some as inverter pairs on coefficient nets. The worst stage-8 path runs through such a pair:

.. code-block:: text

   coefficient_copy[1][1][1] QN (fanout 3) -> INVx1 (6) -> rebuffer446 INVx1 (11) -> OR2 -> 3 x FA -> first_sum[10]   268.1 ps

Those trees are a symptom. Stage 8 is a partial product and three carry-save levels, where stages 9 and 10 have four, so with fast trees it sits at 305 to 342 ps and the spread grows. Fixed trees made it worse (147 to 159 ps placed with fast legal trees). The inverter pairs were padding that happened to pull stage 8 down. No move of partial-product rows between edges 8 and 9 helps, since six rows take three carry-save levels and seven to nine take four. Stages 11 to 13 also move by 100 ps with the synthesis margin and the placement. So the target had been met by chance, and the fix balances the stages instead of the trees.

Fix
---

``flow/tile/stages.tcl`` finds the stages as the check does and, after the setup repair of the placement and of the tree stage, repairs setup on every stage that lies more than 50 ps below the best one. The capture clocks of those stages take the aim as extra setup uncertainty, and a repair that sizes and swaps the threshold voltage of a few cells at a time runs, at most 40 ps further a pass and four passes. It changes 7 to 41 cells a pass, and the placed netlist was proved equal to the RTL.

Each rebuild below was taken to GDS with the old flow and with the new one:

.. list-table::
   :header-rows: 1

   * - Rebuild
     - Spread before (placed / routed)
     - Spread after (placed / routed)
     - Stages 8 to 13 after, routed (ps)
     - WNS at SS before / after
   * - as committed
     - 65.7 / 71.1 ps
     - 24.1 / 56.1 ps
     - 280.1, 248.6, 258.6, 231.3, 224.0, 238.8
     - +100.3 / +39.2 ps
   * - synthesis margin 430 ps
     - 125.3 / 130.9 ps
     - 43.6 / 53.0 ps
     - 305.5, 255.5, 277.9, 265.6, 252.5, 265.5
     - +81.3 / +87.2 ps
   * - synthesis margin 560 ps
     - 72.8 / 70.0 ps
     - 30.2 / 41.2 ps
     - 276.9, 252.8, 280.1, 238.9, 254.2, 254.6
     - +124.7 / +143.2 ps
   * - placement seed 2
     - 35.7 / 43.1 ps
     - 33.7 / 44.0 ps
     - 259.2, 249.4, 263.3, 219.4, 222.5, 240.9
     - +67.6 / +57.0 ps
   * - ``window_data`` renamed ``lane_window``
     - 119.6 / 126.7 ps
     - 30.3 / 41.2 ps
     - 292.7, 253.9, 271.9, 254.4, 251.5, 262.4
     - +78.7 / +73.7 ps

The unchanged flow also gave 96.8, 69.0, 39.9 and 85.2 ps routed at synthesis margins of 400, 460, 600 and 640 ps. Two of the five rebuilds above fail the check today and all five pass with the step, between 41 and 56 ps routed.

Open
----

The tile's worst setup slack on the committed RTL fell from +100.3 to +39.2 ps at SS. The worst path is now the synchronized reset into a clock-gate enable (``u_round_sat.u_saturate_gate``), in four of the five rebuilds against one of seven before. Whether the balancing step causes that was not settled. The slack stays positive, and the tile's sign-off run of r12 judges it.
