Loment-CHE integration notes
============================

Loment-CHE is delivered as one hard macro, ``che_top``, placed once for each 100 MHz carrier. This document lists what the SoC must provide around it. Port behaviour and registers are given in the Loment-CHE interface document.

Views
-----

The hand-off views of ``che_top`` are made from its routed layout. The routed layout is not built yet, so only the tile's views exist so far.

.. list-table::
   :header-rows: 1

   * - View
     - State
     - Use
   * - GDS with the sixteen tiles merged
     - with the routed top
     - tape-out
   * - abstract LEF of ``che_top``
     - with the routed top
     - SoC floorplan and routing
   * - Liberty of ``che_top`` at SS and FF
     - with the routed top
     - SoC timing, one corner a file
   * - netlist and SPEF
     - with the routed top
     - SoC flat timing
   * - abstract LEF and Liberty (SS, TT, FF) of ``che_tile``
     - ``make views-tile``, from the placed tile
     - the top's own layout and timing
   * - SDC for ``func`` and ``shift``
     - committed in ``constraints/``
     - the block's own budgets, for reference

Clocks and resets
-----------------

``clk`` (1.0 GHz) and ``hclk`` (500 MHz) are asynchronous and both enter on the east edge. The block needs no phase relation between them. ``rst_n`` may be asserted and released asynchronously, but ``clk`` must run while it is low, because it is synchronized on ``clk`` and every flop resets synchronously. Hold it low for at least 4 cycles of ``clk``. ``hresetn`` must be asserted and released synchronously to ``hclk``, as AMBA requires, and ``hclk`` must run while it is low.

After ``rst_n`` rises the upstream block waits for ``ls_ready`` and then holds one credit for each of the 256 ports. ``ls_ready`` stays low until software has loaded the coefficient sets, ``WEIGHT``, ``DEFAULT_SET`` and the thresholds and has written 1 to ``CONTROL.enable``. After every compute reset software must program the registers again and set ``enable``. The coefficient sets survive a compute reset, because the SRAMs have no reset, so they need not be loaded again.

Port timing
-----------

The block's budgets assume the neighbours' registers sit close to the edges and a buffer of ``BUFx4`` strength with 10 fF of load at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside budget
   * - ``ls_*`` inputs and outputs
     - south
     - 650 ps of ``clk``
   * - ``est_*`` outputs
     - north
     - 450 ps of ``clk``
   * - AHB-Lite inputs and outputs, ``hresetn``
     - east
     - 1.0 ns of ``hclk``
   * - ``scan_*``
     - west
     - half of the 10 ns shift period

Power
-----

The block is fed from M9 straps on a 50 um bump pitch. Inside the block the static drop is at most 1.5% in the top and 0.5% in each tile. M8 and M9 over the block are the block's own power mesh, so SoC signal routing must not cross the block on those layers.

Test
----

Shift mode runs both clocks at 100 MHz with ``scan_en`` high. The 72 chains enter and leave on the west edge. Every clock gate is open while ``scan_en`` is high. The ATPG flow of the SoC must hold ``scan_en`` low in capture.
