r07 tile sign-off
=================

The whole sign-off command was run on the routed tile of run r06 (``signoff run signoff/che_tile.toml -j 6 --record``, 20.6 minutes), after a first whole run (13.6 minutes) that failed only because ``runs/signoff.csv`` had no row for the tile yet. The second run wrote that file.

.. code-block:: text

   PASS  lock, placement, grid, size, structure, design, equiv, parasitics, electrical, slack,
         corners, crossings, lvs, routing, rtl, exceptions, constrained, clocks, sdc, bench,
         power, coverage, ir, drc, gatesim, mutants
   N/A   frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS che_tile: 26 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - setup, func, SS
     - +54.2 ps
     - 0
   * - hold, func, FF
     - +14.8 ps
     - 0
   * - static IR drop
     - 0.30% (2.1 mV)
     - 0.5%
   * - clock skew, port register skew
     - 7.6 ps, 3.1 ps
     - 30 ps
   * - DRC violations
     - 0 (10,701 markers in eight rules that stock blocks break too, not judged)
     - 0
   * - router violations
     - 0
     - 0
   * - coverage, lines and branches
     - 100%, 100%
     - 90%
   * - mutants, all and control
     - 96.7%, 80.0%
     - 26 of 30, 14 of 20
   * - power in the workload
     - 7.95 mW
     -
   * - cells after synthesis, placed
     - 13,323, 15,081
     - 52,000

The tile is tested where it stands, so its bench, coverage and mutants come from the top's bench on the tile's RTL. The mutants that survive are a lost reset in the term of one clock-gate enable and two in the delay line's reset, each of which changes only registers that reset does not need to clear before the first beat.

Not yet done at this level: the tile's abstract and timing views from this routed database (the top still reads views of the placed tile), flat timing across the hierarchy, and the chains flushed in simulation.
