r17 release 1.3: the top's clock and hold padding, signed off
=============================================================

This run judges the flow of run r16 on both levels. A clean clone of commit 08f93a1 ran ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` (90 minutes), which wrote the figures that commit e3521ce records in ``runs/signoff.csv``. ``make handoff`` ran beside the top's sign-off run on the same build. The clone was then moved to commit e3521ce, which changes only ``runs/signoff.csv``, and the release runs (``--release``) of the tile on 4 threads and of the top on 6 ran side by side on the same build, into folders of their own. The RTL, the bench, the model and the constraints are those of release 1.2.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS che_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS che_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  clocks       16 of 16 items passed
     port_skew/func/SS/clk: 0.013179 ns (at most 0.05), ls_data_q[484]$_DFF_P_/CLK at 0.404, mean 0.4172
   PASS  ir           2 of 2 items passed
     drop/VDD: 1.3233 % (at most 1.5), 9.26 mV at g_tile[15].u_tile
     drop/VSS: 1.2423 % (at most 1.5), 8.7 mV at g_tile[0].u_tile

``record`` does not apply to a run that writes the record. The release runs took 20 minutes for the tile and 38 for the top, side by side, and every figure they record is within 2% of the committed record:

.. code-block:: text

   SIGNOFF PASS che_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  levels       1 of 1 items passed
   PASS  record       21 of 21 items passed

Every own check passed: flat timing of both levels in both modes at SS and FF, scan shift through the tile's 4 chains (771 to 773 flops) and the top's 72 (104 to 823 flops), the four-state reset check and the bench's reset runs on the routed netlists, the placement checks on the routed layouts, register fanout (tile 20, top 22 sinks at most), SLVT share (tile 0.9%, top 8.6%) and the slack spread of the tile's multiply, sum and round stages (48.8 ps). ``make handoff`` wrote every view and read each back, and the models of both levels agree with their routed layouts within 1.9 ps at every port that the comparison lists (``build/handoff/port_timing.txt``).

Targets
-------

Before is release 1.2 (r13 for the top, r12 for the tile, both again in r15); after is this run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Before
     - After
   * - top setup at SS, func (sign-off)
     - at least +30 ps
     - +9.5 ps
     - +38.0 ps
   * - top setup at SS, func (flat timing)
     - at least +30 ps
     - +9.3 ps
     - +39.7 ps
   * - hold at FF, both modes (sign-off)
     - met at both levels
     - tile +16.0 ps, top +9.9 ps
     - tile +13.5 ps, top +9.5 ps
   * - hold at FF (flat timing of the top)
     - met
     - +10.2 ps
     - +9.3 ps
   * - top hold buffers (instances named ``hold*``)
     - at most 2,685
     - 5,371
     - 2,081 (all SLVT delay cells)
   * - tile hold buffers
     - stated
     - 1,057
     - 899
   * - top clock insertion at SS, the top's registers (sign-off)
     - at most 420 ps
     - 516.7 ps
     - 417.2 ps
   * - the tiles' registers at SS, through their own tree (flat timing)
     - given beside it
     - not taken
     - 422.7 ps mean, 411.9 to 433.4 ps
   * - tile setup at SS (sign-off)
     - at least +30 ps
     - +43.1 ps
     - +50.9 ps
   * - tile slack spread, fanout, SLVT share, IR drop
     - 100 ps, 24 sinks, 32%, 0.5%
     - 56.1 ps, 20, 0.1%, 0.22%
     - 48.8 ps, 20, 0.9%, 0.24%
   * - power in the sustained workload at TT (sign-off)
     - at most 173.6 mW
     - 173.58 mW
     - 172.27 mW
   * - top standard-cell area (sign-off)
     - at most 5,526 um2
     - 5,525.6 um2
     - 5,179.1 um2
   * - top port-register skew from the mean, worst mode and corner
     - 50 ps
     - 19.9 ps
     - 18.9 ps
   * - top IR drop, VDD and VSS
     - 1.5%
     - 1.33%, 1.25%
     - 1.32%, 1.24%
   * - DRC beyond a stock block's, router violations
     - none
     - 0, 0
     - 0, 0

Power
-----

.. list-table::
   :header-rows: 1

   * - Part (TT, sustained workload)
     - ``che_top`` before
     - ``che_top`` after
     - tile before
     - tile after
   * - clock network
     - 3.46 mW (2.0%)
     - 3.91 mW (2.3%)
     - 1.68 mW (20.6%)
     - 1.66 mW (20.5%)
   * - sequential
     - 5.54 mW
     - 5.50 mW
     - 4.37 mW
     - 4.36 mW
   * - combinational
     - 3.93 mW
     - 3.19 mW
     - 2.10 mW
     - 2.06 mW
   * - macros (tiles at their own run's power, SRAMs at the specification's allowance)
     - 160.65 mW
     - 159.67 mW
     -
     -
   * - leakage, within the rows above
     - 0.55 mW
     - 0.55 mW
     - 0.004 mW
     - 0.007 mW
   * - total
     - 173.58 mW
     - 172.27 mW
     - 8.15 mW
     - 8.09 mW

The top's clock network takes 0.45 mW more, after its trunk and tree cells moved to SLVT and its leaves were regrouped, and its combinational power 0.74 mW less, with 3,290 fewer hold cells. Which cells account for either change was not read.

What was not run
----------------

The trials that led here (r16) were judged by the flow's own timing, not by sign-off. The mutants were drawn only with the default seed in this run. Clock insertion meets its target by 2.8 ps, and the balance of the tiles against the top's registers ends 5.5 ps apart at SS, the last step of its loop. CI was run as described in the README.
