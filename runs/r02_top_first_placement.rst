r02 top first placement
=======================

The top's RTL (17,968 cells with the tiles as black boxes, 5,513 flops) was placed on the planned floorplan with a stand-in tile abstract of 75 um. One path failed in func and the same path in shift:

.. code-block:: text

   hresetn (1000 ps after hclk) -> u_cfg.u_hresetn_sync.stage/D   max delay 1000 ps   slack -27.78 ps
   by path group: clk +43.29 ps, hclk +464.91 ps, crossings -27.78 ps

``hresetn`` is an AHB input with a 1.0 ns input delay, and its compute-domain copy went from the pin straight into the reset synchronizer of the compute domain. The crossing's 1.0 ns bound then counts the input delay as well, so the path can never meet it. The fix is in the RTL: the AHB port registers ``hresetn`` on ``hclk`` and the compute domain synchronizes that register (``fabric_rst_n``). The crossing then starts at a register, as every other crossing does.

After the fix, and with the placed tile's own abstract and timing views (run r04):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - func setup WNS
     - -27.8 ps
     - +41.9 ps
   * - shift setup WNS
     - -4027.8 ps
     - +568.4 ps
   * - hold (ideal clocks)
     - +18.1 ps
     - +17.2 ps

A second fault of the stand-in abstract, the tiles' scan outputs timed to the top's ``scan_out`` pins against a 500 ps budget over 600 um, was removed by holding ``scan_in`` by case analysis in func and giving ``scan_out`` a 100 ps budget there.
