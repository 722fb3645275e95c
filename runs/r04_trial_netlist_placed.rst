r04 trial netlist placed
========================

Both levels through detailed placement from commit 1d55ff3, as CI runs them (``make ci``, 17.6 minutes in a clean checkout), with ``make timing-tile timing-top image-top`` after it. Clocks are ideal and parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``che_tile``
     - ``che_top``
   * - cells after synthesis
     - 13,323 (plan about 26,000)
     - 17,920 own cells (plan about 17,000)
   * - placed cells, without taps
     - 13,938
     - 33,532 own cells, 16 tiles, 4 SRAMs
   * - flops, all scan flops
     - 3,008
     - 5,514
   * - die
     - 61.83 um square, 61.6% utilization
     - 579.04 x 167.94 um, ratio 3.45
   * - func setup WNS at SS
     - +81.0 ps
     - +59.6 ps (clk), +440.0 ps (hclk), +453.8 ps (crossings)
   * - func hold at SS, FF
     - +20.0 ps, +4.9 ps
     - +18.0 ps at SS; FF not run
   * - shift setup WNS at SS
     - +4704.4 ps
     - +453.8 ps
   * - ``ls_`` input paths
     -
     - +217.3 ps (650 ps input delay, ungated input port registers)
   * - slack spread, edges 8 to 13
     - 46.0 ps
     -
   * - largest register fanout
     - 20 sinks
     - 22 sinks on the broadcast paths
   * - SLVT share
     - 0.0%
     - 5.1%
   * - port registers from their pins
     -
     - 4.2 um at most
   * - ``signoff run --early``
     - PARTIAL (lock, taps, sdc, constrained, exceptions pass)
     - PARTIAL (lock, taps, sdc, constrained, exceptions pass)
   * - equivalence of the placed netlist with the RTL
     - equivalent
     - not run

The whole design places as 270,199 instances, taps included, against the plan's 433,000. The tile came out at half its planned size with the five-tap filter, which is the largest tap count the plan allows, so nothing was added or cut. The tile's 500 ps port budgets at both ends leave the top's placed paths to and from the tiles with slack to spare.

Three fixes came from this run. The SRAM output mux select of the coefficient store drove 122 sinks and the burst's port register 25, both on broadcast paths. Each got register copies (the select one for each ten bits of the word), after which the largest fanout on those paths is 22. The IR feed points of the sign-off configuration were written for the 684 um die of the first estimate and are now generated from the floorplan.

Not run: clock trees, scan stitching, routing, extraction, the FF corner at the top, flat timing across the hierarchy, IR drop, the full sign-off run.

Sign-off command, from the CI run:

.. code-block:: text

   che_top, --only lock,design,bench,mutants
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 12 s
   PASS  bench        16 of 16 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 608 s

   che_top, --early on the placed DEF
   PASS  placement    2 of 2 items passed, 11 s
   PASS  exceptions   3 of 3 items passed, 111 s
   PASS  constrained  19 of 19 items passed, 111 s
   PASS  sdc          23 of 23 items passed, 112 s

   che_tile, --early on the placed DEF
   PASS  placement    2 of 2 items passed, 4 s
   PASS  exceptions   3 of 3 items passed, 49 s
   PASS  constrained  19 of 19 items passed, 49 s
   PASS  sdc          20 of 20 items passed, 49 s
