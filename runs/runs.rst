Runs
====

One row for each run that decided something. Figures are at the slow corner (SS) with 5% OCV and 30 ps setup uncertainty, hold at the fast corner (FF) where marked. Up to r05 they are on placed layouts with ideal clocks and placement parasitics, from r06 on on routed layouts with extracted wires and built trees. Overflow and DRC columns stay empty until the first global and detailed routes.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - tile
     - placement
     - +106.7
     - 0
     - +20.4
     -
     -
     - 3,723 core
     - `r01 tile first placement <r01_tile_first_placement.rst>`_
   * - r02
     - top
     - placement
     - -27.8
     - -27.8
     - +18.1
     -
     -
     - 133,057 die
     - `r02 top first placement <r02_top_first_placement.rst>`_
   * - r03
     - tile
     - placement
     - +81.0
     - 0
     - +20.0
     -
     -
     - 3,691 core
     - `r03 tile stage balance <r03_tile_stage_balance.rst>`_
   * - r04
     - top
     - placement
     - +59.6
     - 0
     - +18.0
     -
     -
     - 97,244 die
     - `r04 trial netlist placed <r04_trial_netlist_placed.rst>`_
   * - r05
     - top
     - RTL
     -
     -
     -
     -
     -
     -
     - `r05 four-state reset check <r05_reset_check.rst>`_
   * - r06
     - tile
     - GDS
     - +54.2
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 2,366 cell area
     - `r06 tile routed <r06_tile_routed.rst>`_
   * - r07
     - tile
     - sign-off
     - +54.2
     - 0
     - +14.8 (FF)
     - 0
     - 0
     - 3,823 die
     - `r07 tile sign-off <r07_tile_signoff.rst>`_
   * - r08
     - tile
     - sign-off
     - +105.3
     - 0
     - +15.8 (FF)
     - 0
     - 0
     - 3,924 die
     - `r08 tile after the second reading <r08_tile_second_reading.rst>`_
   * - r09
     - top
     - sign-off
     - +15.8
     - 0
     - +10.0 (FF)
     - 0
     - 0 router
     - 117,027 die
     - `r09 top first full pass <r09_top_first_full_pass.rst>`_
   * - r10
     - top
     - GDS, trials
     - +40.8
     - 0
     - +5.4 (FF)
     - 0
     - 0 router
     - 117,027 die
     - `r10 top grid and clock <r10_top_grid_and_clock.rst>`_
   * - r11
     - tile
     - GDS, five rebuilds
     - +39.2
     - 0
     - +14.3 (FF)
     - 0
     - 0 router
     - 3,924 die
     - `r11 tile stage balance <r11_tile_stage_balance.rst>`_
   * - r12
     - tile
     - sign-off
     - +43.1
     - 0
     - +16.0 (FF)
     - 0
     - 0
     - 3,924 die
     - `r12 sign-off of both levels <r12_signoff_both_levels.rst>`_
   * - r12
     - top
     - sign-off, IR drop open
     - +14.0
     - 0
     - +6.5 (FF)
     - 0
     - 0
     - 117,027 die
     - `r12 sign-off of both levels <r12_signoff_both_levels.rst>`_
   * - r13
     - top
     - sign-off
     - +9.5
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 117,027 die
     - `r13 top supply straps in groups, and the top's sign-off <r13_top_m9_groups.rst>`_
   * - r14
     - both
     - release runs: tile passes, top fails on levels and record; top sign-off in a clean checkout unfinished
     - +43.1 tile, +9.5 top
     - 0
     - +16.0, +9.9 (FF)
     - 0
     - 0
     - 117,027 die
     - `r14 bench tests for the surviving mutants, and release 1.2 <r14_release_1_2_tests.rst>`_
   * - r15
     - both
     - release 1.2 cut: ``make signoff`` in a clean checkout and both release runs pass
     - +43.1 tile, +9.5 top
     - 0
     - +16.0, +9.9 (FF)
     - 0
     - 0
     - 117,027 die
     - `r15 release 1.2: a test for the rounding tie, the survivors traced, both levels judged again <r15_release_1_2.rst>`_
   * - r16
     - both
     - trials routed in scratch checkouts, judged by the flow's own extracted timing
     - +36.5 top (chosen flow)
     - 0
     - +10.1 (FF)
     - 0
     - 0
     - 117,027 die
     - `r16 top clock insertion and hold padding <r16_top_clock_and_hold.rst>`_
   * - r17
     - both
     - release 1.3: ``make signoff`` in a clean checkout with the record, and both release runs
     - +50.9 tile, +38.0 top
     - 0
     - +13.5, +9.5 (FF)
     - 0
     - 0
     - 117,027 die
     - `r17 release 1.3: the top's clock and hold padding, signed off <r17_release_1_3.rst>`_
   * - r18
     - top
     - Functional ECO 1 on the routed top of release 1.3: 512 gates and 33 reset buffers, routed incrementally
     - +37.9 top
     - 0
     - +9.48 (FF)
     - 0
     - 0
     - 117,027 die
     - `r18 Functional ECO 1 on the routed top <r18_eco1_layout.rst>`_
   * - r19
     - both
     - release 1.4: ``make signoff`` in a clean checkout with the record, the ECO signed off, both release runs
     - +50.9 tile, +37.9 top
     - 0
     - +13.5, +9.48 (FF)
     - 0
     - 0
     - 117,027 die
     - `r19 release 1.4: Functional ECO 1 signed off <r19_release_1_4.rst>`_
   * - r20
     - both
     - release 1.5: Functional ECO 2 on the ECO 1 database, ``make signoff`` in a clean checkout with the record, both release runs
     - +50.9 tile, +40.0 top
     - 0
     - +13.5, +9.58 (FF)
     - 0
     - 0
     - 117,027 die
     - `r20 release 1.5: Functional ECO 2 signed off <r20_release_1_5.rst>`_
