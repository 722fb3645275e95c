r09 top first full pass
=======================

The top was taken from synthesis to GDS for the first time (``make gds-top timing-final-top``, 4 minutes on 8 threads), on the routed tile of run r08, and the whole sign-off command was run on it (``signoff run signoff/che_top.toml -j 6 --record``).

Route
-----

The first route on the landed floorplan stopped at once with DRT-0073: 681 macro pins had no access point. The lower tile row (y = 35.64 um) and the flipped SRAMs stood off the grid on which the tracks of M4 to M7 meet the macros' pins, which repeats every 0.432 um across and 2.16 um up. An earlier try with the SRAMs turned 90 degrees had lost all 684 SRAM pins the same way, since a turned SRAM puts every M4 pin on one track. The gutter, the tile pitch and the south strip became whole multiples of that grid, and flipped SRAMs stand half a step up. Two shorts followed, both at the top's power grid: the strips' M5 straps ran 0.22 um under tile pins (a halo north and south of the tile's macro grid cured it), and strap via pads touched the M6 scan pins of the west edge (the straps moved 1 um east). The route then had no overflow and no violation.

Clock and hold
--------------

``clk`` runs from the east pin along the channel between the rows as a trunk of BUFx16f repeaters, into a balanced tree with one leaf buffer a tile, about 36 um of unbuffered wire to each tile's clock pin. The tiles are clocked ahead of the top's registers by their own insertion delay (150 ps against the tile's 157 ps at SS). The SRAM clock pins come off the tree before it is built and hang above the register leaves afterwards, which took the FF hold buffers from 1,824 to 1,333 in a trial. Hold is repaired one mode and corner a pass, and again on the extracted routes.

A tile view written with ``scan_en`` free, to give the top the arcs to the tiles' ``scan_out``, moved the top's tree. With it, ten hold buffers stood on the ``ls_nsc`` input path and setup at SS fell to -104.1 ps (TNS -21.6 ns). The same flow on the view with ``scan_en`` held at 0 gave +30.6 ps in a side run and +15.8 ps in the committed one, so that view stays and the tiles' scan outputs stay unconstrained.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, extracted
     - Sign-off or own check
   * - setup, func, SS
     - +15.8 ps
     - passed (sign-off slack); flat +20.9 ps
   * - hold, func, FF
     - +10.0 ps
     - passed (sign-off slack); flat +6.0 ps
   * - hold, shift, FF
     - +10.0 ps
     - passed; flat +5.8 ps
   * - clock latency at SS, registers
     - 497 to 566 ps
     -
   * - port registers from their mean arrival
     - 46.3 ps at SS
     - own check: 39.9 ps at SS, 27.4 ps at FF, a miss at SS
   * - scan chains
     - 7 clk chains of 821 and 822, one hclk chain of 104
     - all 72 chains shift in the four-state simulator
   * - reset of the netlists
     -
     - no control output unknown (own check)
   * - router violations, overflow
     - 0, 0
     - passed (sign-off routing)
   * - static IR drop
     -
     - 2.37% VDD, 2.58% VSS, a miss

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL che_top (not signed off): 26 passed; failed: ir, drc, constrained; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 64 endpoints are unconstrained: scan_out[0], scan_out[10], ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.37 % (at most 1.5), 16.6 mV at u_coef_store.g_bank[1].u_sram.u_ram (629.792, 146.448)
         fail drop/VSS: 2.5806 % (at most 1.5), 18.1 mV at g_tile[0].u_tile (40.476, 68.04)
   FAIL  drc          3 of 4 items passed
         fail rule/M6.W.2: 1618 of 'Max. vertical width of M6 : 640nm' at (584.50, 11.80) in che_top, ...
         note: the deck ran on 247 of the die's 1235 windows; --seed draws others

The run took 68 minutes on 6 threads beside other runs, most of it in DRC and mutants, and wrote the top's figures to ``runs/signoff.csv``.
Everything else passed, including slack, clocks, electrical, crossings (eight entries), equivalence, LVS, routing, gatesim, coverage and levels.

Diagnosis and next fixes
------------------------

- IR: sign-off counts about 170 mW, the tiles at their own run's power. The drop peaks at the SRAMs in the end column and at the west end of the tile array, where the M8 and M9 mesh is thinnest against the load. Next: wider M9 straps and a second M9 pair between the bump columns, then the M8 pitch over the tiles.
- DRC M6.W.2: every marker is an M6 pad, 0.054 by 0.756 um, in a via stack from the M5 straps to the 0.8 um M8 straps. Next: M8 straps no wider than 0.64 um with a closer pitch, or a stack with fewer via rows.
- Unconstrained ``scan_out``: a tile view with the arcs to ``scan_out`` is needed without moving the clock balance. Next: write the scan arcs from a shift-mode view, or hold ``scan_en`` in the view only for the clock network.
- Port-register skew at SS: the ``ls_data`` registers at the west end of the south strip are clocked up to 40 ps early. Next: a leaf of their own for the input port registers of each column.
- Clock latency of about 540 ps at SS carries OCV that most of the 4,500 hold buffers pay for.
