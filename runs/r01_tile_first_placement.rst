r01 tile first placement
========================

The first tile netlist (13,174 cells, 3,248 flops, 23 clock gates) was synthesized against the 1000 ps clock and placed on a square floorplan of 62.10 um at 59.9% utilization. Timing met in both modes, and the fanout, SLVT, floorplan and equivalence checks passed, but the stages from edge 8 were far apart in slack.

.. code-block:: text

   func SS   setup +106.7 ps, TNS 0, hold +20.4 ps (ideal clocks)
   func FF   hold +5.1 ps
   stage  8 299 ps, 9 353, 10 388, 11 185, 12 210, 13 485
   spread 300.3 ps, limit 100.0 ps
   FAIL: slack spread over the multiply, sum and round stages

Synthesis against the full period recovers area on every stage that has slack, and turns the final add of edge 12 into a slow chain. A synthesis-only setup margin of 430 ps was added, so that the stages are built for about 600 ps, and the tile was placed again. The synthesized netlist was then balanced, but the placed one was not:

.. code-block:: text

   stage  8 263 ps, 9 330, 10 311, 11 199, 12 145, 13 454
   spread 308.6 ps

   u_fir.half_sum[1] -> u_round_sat.rounded[1][19]   482 ps synthesized, 784 ps placed
   cells by threshold   synthesized L 3145 R 8417 SL 2218   placed L 443 R 13892 SL 12

Timing-driven placement swaps LVT and SLVT cells to RVT wherever slack allows, to recover leakage. After placement the slack of a stage therefore follows its logic depth in RVT, and saturation alone at edge 13 is far shallower than the final add at edge 12. The stage cut was moved in the RTL by depth (run r03).

Not checked in this run: hold with a clock tree, routing.
