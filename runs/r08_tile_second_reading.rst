r08 tile after the second reading
=================================

The second reading of the plan changed the tile's residual: it is now taken against a fixed smoother of the input samples in the delay line, carried to edge 13 and summed in a wider tree. The tile was synthesized, placed, stitched, clocked, routed and written to GDS again (``make gds-tile views-tile``, 77 s on 4 threads), and its views were written from the routed database with extracted wires, one corner a session.

The first whole sign-off run on it failed in ``electrical``:

.. code-block:: text

   fail slew/func/SS: 154 pins over; worst u_fir.coefficient[1][3]$_DFF_P_/SE 0.3637 ns (at most 0.32)

All 154 pins hang on one BUFx8 of the shift enable (153 loads, 150 fF). The flow ran ``repair_design`` with ``scan_en`` held at 0 by case analysis, which hid the net's loads, and the flow's own estimate of that slew was 84 ps. Repair now runs with ``scan_en`` free and a fanout bound of 32, which split eight nets with 12 buffers. The next run failed only in ``record``, because the design had moved the recorded figures by more than 2%. A third whole run with ``--record`` (``signoff run signoff/che_tile.toml -j 6 --record``, 38 minutes beside other runs) wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS che_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
     - Limit
   * - cells after synthesis
     - 13,323
     - 13,596
     -
   * - tile
     - 61.83 um square
     - 62.64 um square
     - 60% utilization (64.3% with tree and repair)
   * - setup, func, SS
     - +54.2 ps
     - +105.3 ps
     - 0
   * - hold, func, FF
     - +14.8 ps
     - +15.8 ps
     - 0
   * - shift enable slew
     - passed
     - passed (364 ps before the fix)
     - 320 ps
   * - static IR drop
     - 0.30%
     - 0.22%
     - 0.5%
   * - clock skew, port register skew
     - 7.6 ps, 3.1 ps
     - 12.1 ps, 7.1 ps
     - 30 ps
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
     - 0
   * - coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 90%
   * - mutants, all and control
     - 96.7%, 80%
     - 96.7%, 80%
     - 85%, 70%

The tile's worst setup path is now in the statistics correlation (``u_stats.imaginary_previous_i`` to ``u_stats.imaginary_term``), and its worst FF hold is at the ``lane_data`` input register. The own checks on this layout (flat timing of the tile alone, scan shift through its four chains of 766, 766, 766 and 763 flops, port-register skew) pass (``make own-checks-tile``). Not run on it: flat timing inside the top, which needs the routed top.
