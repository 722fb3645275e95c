r13 top supply straps in groups, and the top's sign-off
=======================================================

The top's static IR drop was the one check left open after r12 (1.555% on VDD, 1.535% on VSS, against 1.5%). This run changes the M9 straps, rebuilds the top from its synthesis (``make gds-top timing-final-top image-routed-top``, 6 minutes on 8 threads), and runs the whole sign-off command on it with ``--record``, with the own checks beside it. The tile is that of r12, unchanged.

Cause
-----

On the r12 layout the segment currents in ``ir/VDD.current.csv`` over tile 15 were largest on M9, along the strap between the bump rows. M8 was already at its widest strap and closest pitch. A 5.4 um M9 strap met the drop (1.47%) and failed M9.W.5. Reading the deck: M9.W.5 and M8.W.5 state a greatest width of 2000 nm, and the check as drawn sizes the layer down twice by 1 um, so it flags only what is wider than 4.0 um. The 4.0 um straps of r12 passed the check and stood over the width the rule states.

A bump's pad is 16 um wide and takes current from all the metal under it, so the M9 under a bump can be as wide as the pad if it is split into straps of the stated width.

Fix
---

- The grid generator draws a 2.0 um M9 strap at each bump column, as before at x = 12.5 + 50k um for VDD and 25 um east for VSS. It keeps one strap set for each net on a layer, so ``flow/top/m9_straps.tcl`` draws the other four of each group: copies of the generated strap at -6, -3, +3 and +6 um (1.0 um apart, M9's spacing for wide metal), with copies of its M8 to M9 via arrays at every M8 strap of the same net and a pin shape each. Copies that would leave the die are not drawn, which takes two from the east VSS group: 65 VDD and 63 VSS straps, 3,110 via arrays added.
- ``scripts/bump_sources.py`` puts three feed points 8 um apart along each strap of a group, 15 a bump (9 at the east VSS column), from the same offsets in ``flow/top/plan.tcl``.
- The top's synthesis now depends on the tile's timing view that it reads. The r12 top had been synthesized on an earlier tile view (19,070 cells); on r12's view it gives 19,026, and that netlist is the one routed here.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
   * - static IR drop of the top (sign-off)
     - 1.555% VDD at tile 15, 1.535% VSS at tile 0
     - 1.33% VDD (9.33 mV) at tile 15, 1.25% VSS (8.76 mV) at tile 0
   * - M9 under a bump
     - one 4.0 um strap
     - five 2.0 um straps, 10 um
   * - top setup at SS, hold at FF (sign-off)
     - +14.0 ps, +6.5 ps
     - +9.5 ps, +9.9 ps
   * - top clock insertion at SS, registers (sign-off mean)
     - 523.8 ps
     - 516.7 ps
   * - top port registers from the mean (sign-off)
     - 14.6 ps at SS, 16.4 ps at FF
     - 19.9 ps at SS, 15.7 ps at FF
   * - top hold buffers
     - 4,865
     - 5,371
   * - top power, typical corner (sign-off)
     - 173.79 mW
     - 173.58 mW
   * - DRC beyond a stock block's
     - 0 on three draws
     - 0 on three draws

The straight line through r12's two readings (the drop against the inverse of the M9 width) foretold 1.36% at 10 um of M9; the run read 1.33%. The timing figures moved with the new netlist; the grid is above the top's routing layers and does not touch its wires.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS che_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  ir     drop/VDD: 1.3327 % (at most 1.5), 9.33 mV at g_tile[15].u_tile (548.7, 139.32)
                drop/VSS: 1.2517 % (at most 1.5), 8.76 mV at g_tile[0].u_tile (40.476, 68.04)
                note: static, with ideal supplies: VDD at the 780 points of power.sources; VSS at the 567 points of power.sources
   PASS  drc    3 of 3 items passed, 3504 s; the deck ran on 247 of the die's 1235 windows
                98638 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  slack  setup/func/SS 0.009543 ns, ls_nsc[4] to ls_nsc_q[4]$_DFF_P_/D
                hold/func/FF 0.009924 ns, ls_nsc[2] to ls_nsc_q[2]$_DFF_P_/D
   PASS  clocks port_skew/func/SS/clk 0.019921 ns (at most 0.05); 0 of 1091 port registers over
   PASS  power  total 173.6 mW on the run test=workload, mode func, corner TT
   N/A   record 19 figures were written to runs/signoff.csv, not compared

The run took 58 minutes on 8 threads, beside a DRC draw on 4.

An IR check alone (``--only ir``) on the same layout had failed only on its bookkeeping, before the pending row was removed: ``nothing fails under the pending row che_top:ir: remove the row``.

DRC draws of the top
--------------------

The deck checks 247 of the top's 1,235 windows a run. On the r13 layout it found nothing beyond a stock block's markers on the default draw (in the whole run above) and with ``--seed 2`` and ``--seed 3`` (``--only drc``):

.. code-block:: text

   seed 2: PASS  drc  3 of 3 items passed, 4590 s; 98866 markers lie in 13 rules that stock blocks break too, and are not judged
   seed 3: PASS  drc  3 of 3 items passed, 2535 s; 98379 markers lie in 13 rules that stock blocks break too, and are not judged

The grid's new shapes are M9 straps and V8 arrays that cross the die from south to north, so every draw's windows hold some of them.

Rebuild
-------

A clean clone of commit 3d6256d rebuilt both levels (``make gds-tile views-tile gds-top``, 8.6 minutes with 4 threads). The tile's and the top's final DEF and netlists, the top's synthesized netlist and its placed and grid databases are identical, byte for byte, to those judged here. The tile's views differ only in the header comment that names the folder they were made in.

Own checks
----------

All pass on the r13 top with the r12 tile (``make checks-routed own-checks-top``):

- flat timing of the top: func SS setup +9.3 ps, hold +30.2 ps; func FF setup +164.4 ps, hold +10.2 ps; shift SS setup +366.7 ps; shift FF hold +10.2 ps. Every one of the 2,800 pins on the tiles' edges is in both levels' parasitics.
- scan shift through all 72 chains of 104 to 822 flops, the reset check and the bench's two reset runs on the routed netlists.
- register fanout of the broadcast registers at most 22 at the top (342 registers), SLVT share and floorplan checks.
- ``make report-fanout-slack``: the worst setup slack from each group of registers off the broadcast paths with more than 24 sinks, flat at SS; the README lists them. With a group name that is not in the design, the same run failed: ``FAIL: che_top che_top_func.sdc ss: no register of the group u_cfg.no_such_register``.

``make handoff`` read back every LEF and Liberty. The top's LEF has VDD and VSS on M9 in 65 and 63 shapes, and its models agree with its routed port timing within 0.9 ps at SS and 0.6 ps at FF in func mode, 1.4 ps in shift mode.

Release runs
------------

With the figures recorded, the release run (``--release``) of each level was made: the top's on 4 threads on the design files of commit 3d6256d with the figures that commit 11a1add records, the tile's on 8 threads on commit 623c62a. Between those commits only the CI step runner, its make target and the documents changed.

.. code-block:: text

   PASS  record       21 of 21 items passed
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS che_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
