r10 top grid and clock
======================

The top of run r09 was built again from commit a294f38 on the routed tile of that commit (``make gds-top timing-final-top``, about 8 minutes on 8 threads), and each failing class of r09 was taken back to the stage where it shows: the supply grid on the routed top with the sign-off ir check alone, the clock at the tree stage and after routing and extraction.

Static IR drop
--------------

The rebuilt top read as in r09 at the SRAMs, and VSS now passed:

.. code-block:: text

   fail drop/VDD: 2.2764 % (at most 1.5), 15.9 mV at u_coef_store.g_bank[1].u_sram.u_ram (629.792, 146.448)
   pass drop/VSS: 0.99586 % (at most 1.5), 6.97 mV at u_coef_store.g_bank[1].u_sram.u_ram (629.792, 146.064)

The pin voltages in ``ir/VDD.voltage.csv``, binned over the die, put the drop in the east end column. The strips and the row channel read 1 to 3 mV, the cells beside the SRAMs 9 to 11 mV, and the two SRAMs of the east sub-column 15.6 and 15.9 mV. The last VDD strap stands at x = 612.5 um, and those SRAMs at 621 to 640 um draw about 30 mW with the others. Their current runs sideways along the 0.8 um M8 straps and then along the 1.6 um M9 strap to the bumps. VSS has a strap at 637.5 um and is not short there. The grid was built again on the routed top with wider metal, and the ir check run on each:

.. list-table::
   :header-rows: 1

   * - M8 straps
     - M9 straps
     - VDD
     - VSS
   * - 0.8 um, 5.4 um pitch
     - 1.6 um
     - 2.28% (15.9 mV)
     - 1.00% (7.0 mV)
   * - 2.0 um, 6.0 um pitch
     - 1.6 um
     - 1.61% (11.2 mV)
     - 0.81% (5.7 mV)
   * - 2.0 um, 6.0 um pitch
     - 4.0 um
     - 1.13% (7.9 mV)
     - 0.59% (4.1 mV)
   * - 2.0 um, 6.0 um pitch
     - 8.0 um
     - not judged: the east VSS strap no longer fits inside the die
     -

The third row went into the grid script. Neither layer carries signals, and 2.0 um is the widest M8 strap the rules allow. The split of the drop and the 50 um bump pitch are unchanged.

These trials ran before any sign-off run of the rebuilt tile existed, and the ir check counts a hardened block at its own run's power, so the tiles drew nothing in them. That is also why VSS passed at tile 0 here where it failed in r09. Run r12 takes the drop again with the tiles at their 8.15 mW each.

DRC M6.W.2
----------

Every marker of r09 was an M6 pad of 0.054 x 0.756 um in a stack from M5 to M8. The grid generator gives a stack as many rows of cuts as the M8 strap's width takes, ten under a 0.8 um strap, and M6 is horizontal, so the pad's height is its width. With at most eight rows (``add_pdn_connect -max_rows 8``) the via definitions written into the DEF have M6 pads of 0.046 x 0.600 um and 0.054 x 0.578 um, under the 0.64 um limit. The drc check was run on the rebuilt GDS (see run r11).

Clock
-----

The rebuilt top had a mean register latency of 525.6 ps at SS (497.5 to 542.2 ps) and 346.7 ps at FF, 4,469 hold buffers, and port registers up to 27.6 ps from the mean at SS. A clock path to a port register at SS reads:

.. code-block:: text

   clk (in)                         7.7
   clk_trunk_0 .. clk_trunk_3      25.1  44.3  56.1  56.2     trunk, 106 to 145 um a stage
   clk_node_0                      55.4                       a quarter of the array away
   clk_registers_0                 25.1                       register tap
   clkbuf_2 .. clkbuf_leaf, ICG    48.5  31.4  37.1  29.8  27.4  32.3
                                  476.6 (early, with the 5% derate)

The trunk nets were extracted at 15 ohm/um, although their rule asked for twice the width. The rule's 0.064 um is no legal width of M6 or M7 (the width table lists 0.032, 0.16, 0.288 and more), so the router drew every segment at minimum width with TAPER. A rule with the legal 0.16 um was drawn at that width, but the extraction rules gave it 14 ohm/um as well, so a wider wire only adds capacitance. With r = 14 ohm/um, c = 0.125 fF/um and about 20 ps of intrinsic delay in a BUFx16f at SS, the best repeater pitch is about 150 um, and the trunk's 0.42 to 0.44 ps/um is within a few ps of it.

The trials below were routed and extracted like the committed flow, on the same placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean latency at SS
     - Setup at SS
     - Hold at FF
     - Hold buffers
   * - as built
     - 525.6 ps
     - +40.8 ps
     - +5.4 ps
     - 4,469
   * - two trunk repeaters 360 um apart, 0.16 um wire
     - 512.0 ps
     - +6.3 ps
     - +13.0 ps
     - 4,612
   * - tree cells BUFx8 and larger
     - 523.5 ps
     - -40.1 ps
     - +13.1 ps
     - 5,307
   * - trunk rule with spacing alone
     - 525.9 ps
     - +39.8 ps
     - +10.2 ps
     - 4,459

At the tree stage, with placement parasitics, the mean register latency was 470.5 ps as built. A channel tree without the separate tile branch buffer and with leaves fed from the two-column nodes gave 469 to 489 ps, four register taps in place of two 479 to 486 ps, a slew aim of 50 or 55 ps at the registers 491 to 515 ps, and a skew bound of 30 ps 469 to 509 ps. None took the latency down.

The floor is set by the structure. The registers must follow the tiles' clock pins by the tile's own insertion (157 ps at SS), so that the tile's registers and the top's are clocked together. The tile pins are reached by the trunk from the east edge to the middle of the array (about 350 um, 150 to 190 ps at the repeated wire's 0.42 ps/um), a balanced tree to the eight leaf columns (about 250 um of wire, about 100 ps) and a leaf (about 35 ps). That puts the registers at about 440 to 480 ps at SS before any skew is spent, and the tree builder's own levels for 5,753 registers come to the same. The 100 ps asked for would need a faster tile tree or a clock entering nearer the middle of the die, and neither was tried. Leaves of their own for the port registers were not built either: those registers stand within 14.6 ps of the mean at SS in r12, and a leaf that clocked them earlier than the mean would move their hold into the next stage.

The trunk rule was changed to spacing alone, which gives the same latency as before and routes as asked. The rest of the clock structure stays.

What was not run
----------------

The grid trials were judged by the ir check alone, on the routed top with the grid built again over the routes, and not routed or checked for DRC. The clock trials were not run through sign-off.
