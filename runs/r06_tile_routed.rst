r06 tile routed
===============

The tile was taken from placement through scan stitching, clock tree, routing and GDS (``make gds-tile``, about 45 s of layout and 24 s of GDS merge), and the sign-off command was run on it for timing and layout.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - scan stitching
     - four chains of 752 flops, ``scan_in[c]`` to ``scan_out[c]``, each a west-to-east stripe; ``scan_out`` gated by ``scan_en``
   * - clock tree
     - 155 buffers, latency 177.5 to 183.5 ps, skew 6.0 ps, 985 hold buffers at a 20 ps hold margin, utilization 62.6% to 64.6%
   * - global route
     - no overflow
   * - detailed route, M2 to M5
     - 852 violations in the first iteration, 0 after the fifth
   * - extracted, SS
     - setup +89.9 ps, hold +36.7 ps (flow's own report)

.. code-block:: text

   signoff run signoff/che_tile.toml --only timing,layout
   PASS placement 4/4; grid 7/7; routing 6/6; parasitics 3/3; electrical 13/13; slack 30/30; corners 11/11
   PASS exceptions 3/3; clocks 10/10; constrained 19/19; sdc 20/20; power 3/3; ir 2/2
   N/A  antenna, macros
   figures: cell_area_um2=2366 wire_length_um=47045 power_mw=7.9494 setup_slack_ns=0.054178 hold_slack_ns=0.014799

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - +54.2 ps
     - +48.6 ps
   * - func
     - FF
     - +275.8 ps
     - +14.8 ps
   * - shift
     - SS
     - +4.58 ns
     - +48.6 ps
   * - shift
     - FF
     - +4.78 ns
     - +14.8 ps

The first sign-off run failed ``electrical/port_buffers``, because the AND2 that gates the chain end with ``scan_en`` drove ``scan_out`` directly. The chain end now goes through the port buffer that synthesis had tied low. At a hold margin of 10 ps the tile read +6.1 ps of hold at FF, less than the 4 to 6 ps by which flat timing is expected to be worse, so the margin was raised to 20 ps.

Not run: the chains flushed in simulation, equivalence of the routed netlist, the whole sign-off run (function, logic and decks), and the tile's views from the routed database (the top still uses views from the placed tile).
