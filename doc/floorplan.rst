Loment-CHE floorplan
====================

``che_top`` is a rectangle of about 3.5:1 that holds sixteen copies of the hardened tile in two rows of eight, four SRAMs and about 18,000 cells of its own logic. The tiles fill the die from the west gutter to an end column at the east edge, which holds the SRAMs upright in two sub-columns. The top's logic stands in a south strip under the tiles, a north strip above them, the channel between the two tile rows and the logic channel of the end column. The data flows from the south edge to the north edge, one lane through one tile column. The AHB-Lite port, the stream header and the clocks enter at the east end, next to the SRAMs.

.. code-block:: text

   +-----------------------------------------------------------------------+
   | north strip: output feed and output port registers                    |
   +---+-----+---+-----+-- ... --+---+-----+---+-----+---+----+-------+----+
   | g | t8  | c | t9  |         | c | t14 | c | t15 |   | c2 |       | c1 |
   |   |     |   |     |         |   |     |   |     |   +----+       +----+
   |   |     |   |     |         |   |     |   |     |   |    |       | c0 |
   +---+-----+---+-----+-- ... --+---+-----+---+-----+   |    | logic |    |
   | channel between the tile rows                   |   | st |channel+----+
   +---+-----+---+-----+-- ... --+---+-----+---+-----+   |    |       |    |
   | g | t0  | c | t1  |         | c | t6  | c | t7  |   |    |       |    |
   |   |     |   |     |         |   |     |   |     |   |    |       |    |
   +---+-----+---+-----+-- ... --+---+-----+---+-----+---+----+-------+----+
   | south strip: port, lane feed and header registers, regional copies    |
   +-----------------------------------------------------------------------+

   g: west gutter, c: channel between tiles, t: tile,
   st: statistics store, c0 to c2: coefficient stores

Every size below is computed by the floorplan script from the tile's abstract and the SRAM views, so the die follows the tile when the tile is resized. The figures are those of the routed tile of run r08, 62.64 um square.

Sizes
-----

Sizes across are whole placement sites (0.054 um) and sizes up are whole rows (0.27 um). The router reaches a macro's pins only where the tracks of M4 to M7 meet them, and those tracks repeat every 0.432 um across and 2.16 um up from the die's origin. The gutter, the tile pitch and the south strip are therefore whole multiples of that grid, so that every tile stands on it. The channels are rounded down, so that they stay within 10 um, the south strip is rounded to the nearest grid step, and every other size is rounded up.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Size
   * - tile
     - square at 60% utilization, from its abstract
     - 62.64 x 62.64 um
   * - channel between tiles and west gutter
     - one M7 clock wire and the top's feed-through routing, at most 10 um, tile pitch a multiple of 0.432 um
     - 9.936 um (184 sites), pitch 72.576 um
   * - channel between the tile rows
     - clock trunk, leaf buffers and the upper row's coefficient copies, at most 10 um, row pitch a multiple of 2.16 um
     - 8.64 um (32 rows), pitch 71.28 um
   * - tile array
     - 8 x 62.64 + 7 x 9.936 by 2 x 62.64 + 8.64
     - 570.67 x 133.92 um
   * - end column
     - 4.05 + 16.74 + 20.034 + 16.74 + 2.052, as given under SRAMs
     - 59.616 um
   * - north strip
     - two register stages of 16 lanes of 32 bits, with their routing to 532 pins
     - 12.15 um (45 rows)
   * - south strip
     - what the 3.5:1 ratio leaves of the die height
     - 36.72 um (136 rows, 17 grid steps)
   * - die
     - 9.936 + 570.67 + 59.616 by 36.72 + 133.92 + 12.15
     - 640.224 x 182.79 um, ratio 3.503

In Functional ECO 1 the north strip also takes an AND gate beside each of the 512 output port registers and the compute reset's branch to them: a tap on the reset tree near x = 426 um, ten repeaters 45 um apart along the strip and 22 leaf buffers of up to 24 registers, all placed between the cells of release 1.3 where filler cells stood (run r18).

The width is set by the tiles, their channels and the end column. The height is then the width divided by 3.5, and the south strip takes what the tile array and the north strip leave of it (640.224 / 3.5 - 133.92 - 12.15 = 36.85 um, 36.72 um on the grid). The input port registers are set down in its lowest 18 rows, and the lane feeds stand above them. The rest of the strip holds the header sequencer, part of the statistics reduction, the lower row's coefficient copies and the buffers of the broadcast, and stays sparsely filled.

The core is the die. The ports sit on its edges, and the rows reach the edges, so that port registers can stand next to their pins.

Tiles
-----

Tile ``i`` stands in row ``i/8`` and column ``i%8``, counted from the south-west corner, in orientation R0. The lane number is taken from the tile's instance name, and the tiles themselves are found by their master ``che_tile``. Column ``c`` begins at ``9.936 + c x 72.576`` um, and the rows begin at 36.72 um and 108.00 um.

A tile's inputs and its statistics outputs are on its south edge, its estimates leave on its north edge, and its clock pin is at the middle of its west edge. The lane feed of a lower tile is in the south strip right below it. The lane feed of an upper tile is also in the south strip, and its wires cross the lower tile on M6 and M7 to reach the channel between the rows.

SRAMs
-----

The four SRAMs stand upright in the end column, because fins and gates keep one direction in a FinFET process and a turned SRAM could not be built once real SRAMs replace the ``fakeram`` views. Only R0, R180, MX and MY are used. Each view has all its pins on its west edge in R0, so the sub-column west of the logic channel stands in R180 or MY to face it, and the sub-column east of it in R0 or MX. The SRAMs are found by master and sorted by instance name.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Orientation
     - x (um)
     - y (um)
     - Pins face
   * - statistics store ``u_stat_store.u_sram.u_ram`` (256x128)
     - R180
     - 584.658 to 601.378
     - 37.80 to 121.80
     - east
   * - coefficient store ``u_coef_store.g_bank[2]`` (256x64)
     - MY
     - 584.658 to 601.378
     - 125.28 to 167.28
     - east
   * - coefficient store ``u_coef_store.g_bank[1]`` (256x64)
     - R0
     - 621.432 to 638.152
     - 125.28 to 167.28
     - west
   * - coefficient store ``u_coef_store.g_bank[0]`` (256x64)
     - MX
     - 621.432 to 638.152
     - 81.00 to 123.00
     - west

The end column is sized from the upright views, 16.72 um wide, rounded up to 16.74 um. It begins 4.05 um east of the tile array, which is the two macro halos and leaves no rows. The logic channel between the sub-columns is 20.034 um wide, so that 16 um of rows remain inside the halos, above the 14 um that a row needs to keep its taps. The east sub-column stops one halo (2.052 um) short of the die edge. Both sub-columns lie within the height of the tile array. Upright SRAMs stand on the 2.16 um grid and flipped ones (R180, MX) half a step above it, where their pins meet the tracks. Stacked SRAMs are 3.48 um apart in the west sub-column and 2.28 um in the east one, at least two row halos.

The statistics store stands at the south end of the west sub-column, in R180, which brings its address pins down to y = 39.2 to 41.3 um. The header pins and their input port registers are right below it on the south edge, so the port address at edge 1 travels about 40 um. The coefficient store above it is in MY, and the two in the east sub-column are in R0 and MX, so that all three read ports face the channel between y = 101.6 um and 140.2 um. The channel and the east end of the south strip below it hold the logic of the SRAM ports (address and write data selection, the set index register and the port history flops). The free rows under the east sub-column take the AHB-Lite port, the configuration and staging registers and the statistics update.

Coefficient broadcast
---------------------

The coefficient word is read at edge 3, registered in the SRAM output register at edge 4, copied to four regional registers at edge 5 and taken by the tiles at edge 6. Region ``r`` serves tiles ``4r`` to ``4r+3``, so regions 0 and 1 feed the west and east halves of the lower row and regions 2 and 3 those of the upper row.

Each bit of a regional copy is set down before global placement at the mean position of its four tile pins, in the nearest free row below the tiles' south edge, and held there while the rest is placed. The copies of regions 0 and 1 therefore stand at the top of the south strip, under tiles 1 and 2 and under tiles 5 and 6, and those of regions 2 and 3 at the top of the channel between the rows. From there each copy reaches its farthest tile pin within about 110 um.

The copies of region 0 lie about 450 um west of the read ports. The SRAM output register is left to timing-driven placement, which sets it in the channel between the rows at about x = 440 to 500 um, so that 100 to 180 um of wire lies before it and about 380 um after it, including the 70 um from the row channel down to the south strip. The broadcast runs west along that channel, and the wires to the lower row's copies cross the lower tiles above their own routing. The design repair after placement buffers these wires, with a buffer every 30 to 60 um. The farthest path has ten buffers and arrives at the region 0 copy after about 700 ps. The placed slacks at the slow corner are:

.. list-table::
   :header-rows: 1

   * - Edge
     - Path
     - Slack (ps)
   * - 0 to 1
     - header port registers to the statistics store address
     - 446
   * - 1 to 2
     - statistics store to the set index register
     - 499
   * - 2 to 3
     - set index to the coefficient store address
     - 329
   * - 3 to 4
     - coefficient stores to the SRAM output register
     - 329
   * - 4 to 5
     - SRAM output register to region 0, the farthest
     - 228
   * - 4 to 5
     - SRAM output register to regions 1 to 3
     - 280 or more
   * - 5 to 6
     - regional copies to the tiles
     - 482 or more

These slacks rest on placement parasitics and ideal clocks, and the SRAM paths on the typical-only SRAM view, so they are estimates. ``make timing-top`` writes them for every edge of the coefficient path.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Kind
     - Reason
   * - channels between tiles and the west gutter, over each tile row
     - hard placement blockage
     - their rows are about 6 um long after the halos and get no taps
   * - 2.0 um beside and 1.08 um above and below every macro
     - no rows
     - pin access of the tiles and SRAMs

The gap between the tile array and the end column, the margin east of it and the gaps between stacked SRAMs fall inside these halos and have no rows. Rows shorter than 14 um are removed. Tap cells are placed at a spacing of 25 um, and every row ends in one. The channel between the tile rows keeps its rows and takes the clock trunk.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Placement
   * - south
     - ``ls_data`` of lanes ``c`` and ``c+8``
     - M7
     - below tile column ``c``, lane ``c`` in the west half and lane ``c+8`` in the east half
   * - south
     - ``ls_valid``, ``ls_sop``, ``ls_port``, ``ls_nsc``, ``ls_init``, ``ls_ready``, ``ls_credit_valid``, ``ls_credit_port``
     - M7
     - below the logic channel of the end column, x = 600.6 to 618.7 um
   * - north
     - ``est_data`` of lanes ``c`` and ``c+8``
     - M7
     - above tile column ``c``, as on the south edge
   * - north
     - ``est_valid``, ``est_sop``, ``est_port``, ``est_nsc``
     - M7
     - in the channel between columns 3 and 4
   * - east
     - ``clk``
     - M6
     - at the middle of the channel between the tile rows
   * - east
     - AHB-Lite inputs, ``hclk``, ``hresetn``
     - M6
     - below ``clk``
   * - east
     - ``rst_n``, AHB-Lite outputs
     - M6
     - above ``clk``
   * - west
     - ``scan_in`` and ``scan_out`` of chains 0 to 71, ``scan_en``
     - M6
     - in chain order from the south, ``scan_en`` at the middle

Buses are found by name, so a bus that a netlist lacks is left out and a new bit is placed with its bus. The port registers of the ``ls_`` and ``est_`` ports are set down in the rows nearest their pins before global placement and held there while the rest of the logic is placed. They must lie within 10 um of their pins, which the port register check enforces. The top's signals route on M2 to M7. M8 and M9 carry only the supply.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of a VDD and VSS pair
     - Where
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - 0.54 um
     - every row of the top
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um
     - strips, row channel and logic channel, as in the tiles
   * - M5
     - vertical straps
     - 0.12 um
     - 2.7 um
     - over each SRAM, the first 1.35 um from its west edge
   * - M8
     - horizontal straps
     - 2.0 um
     - 6.0 um
     - whole die
   * - M9
     - vertical straps, the supply pins
     - 2.0 um, in groups of five 3.0 um apart
     - 50 um
     - whole die, a group centred on each bump column: VDD at x = 12.5 + 50k um, VSS 25 um east of it; the east VSS group has only its three western straps

The rails reach M5 by via stacks at every strap, and the M5 straps of the strips and of the tiles (the tiles' supply pins) reach M8 by stacks through M6 and M7. The M8 pitch puts a VDD and a VSS strap over every 6.0 um of height, so the 8.64 um channel between the rows and the north strip are fed as well as the tiles. Each stack from M5 to M8 has at most eight rows of cuts, which keeps its M6 pad 0.60 um tall, under the 0.64 um greatest width of M6. The upright SRAMs' supply stripes run east to west on M4, so the M5 straps of each SRAM's own grid cross every stripe and are joined to it by a via at each crossing. Six pairs of these straps lie over each SRAM, at least 1.29 um inside its vertical edges, and each is lifted to every M8 strap that passes over it by the same stacks as the tiles' straps. The SRAM grid has a halo of 2.0 um at its sides, so no strap of the strips runs along a pin edge. Cut arrays from V5 to V7 are drawn at a pitch of 0.078 um and V8 at 0.114 um to keep the kit's cut spacing.

The SoC feeds the M9 straps from bumps on a 50 um pitch for each rail, with the two rails offset by 25 um in both directions:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
   * - VDD
     - x = 12.5 + 50i, y = 22.2 + 50j
   * - VSS
     - x = 37.5 + 50i, y = 47.2 + 50j

For static IR analysis each bump is taken as a pad of 16 um that touches every strap of its group, at three points 8 um apart along each strap: 15 points a bump, 9 at the east VSS column. ``make bumps-top`` writes these points for the die of the current floorplan and the strap group of ``flow/top/plan.tcl`` into the sign-off configuration. The top is allowed 1.5% of static drop and each tile 0.5%. The SRAMs draw 4 mW (256x64) and 7 mW (256x128).

The widths of M8 and M9 follow from where the current goes. The sign-off power run counts the four SRAMs at 6.8 mW each for the 256x64 and 9.8 mW for the 256x128 (their Liberty power and the specification's allowance), about 30 mW in the end column, and the tiles at their own run's power. The last VDD strap stands at x = 612.5 um, so the SRAMs of the east sub-column, 9 to 28 um further east, draw their supply sideways along M8 and then along M9 to the nearest bump, and that is where the drop is largest. Neither layer carries signals, so both are made as wide as their rules allow with room for the other rail. On the routed top of run r10, with the bumps as above, the worst VDD drop at those SRAMs was:

.. list-table::
   :header-rows: 1

   * - M8 straps
     - M9 straps
     - Worst VDD drop
     - Worst VSS drop
   * - 0.8 um, 5.4 um pitch
     - 1.6 um
     - 15.9 mV (2.28%)
     - 7.0 mV (1.0%)
   * - 2.0 um, 6.0 um pitch
     - 1.6 um
     - 11.2 mV (1.61%)
     - 5.7 mV (0.81%)
   * - 2.0 um, 6.0 um pitch
     - 4.0 um
     - 7.9 mV (1.13%)
     - 4.1 mV (0.59%)

Widening M8 takes the sideways resistance down by 2.5 times and removes 4.7 mV, and widening M9 removes another 3.3 mV along the strap to the bumps. Those readings counted the SRAMs and the top's own cells only. With each tile at its own run's 8.15 mW (130 mW for the sixteen, about 174 mW for the block), the largest drop moves to the tiles between the bump rows: the upper row on VDD, whose rows lie at y = 122.2 and 172.2 um, and the lower row on VSS, between y = 47.2 and 97.2 um. The current there travels along M9 between the rows. On the routed top of run r12:

.. list-table::
   :header-rows: 1

   * - M9 straps
     - Worst VDD drop
     - Worst VSS drop
     - DRC
   * - 4.0 um
     - 10.9 mV (1.56%) at tile 15
     - 10.7 mV (1.53%) at tile 0
     - clean on three draws
   * - 5.4 um
     - 10.3 mV (1.47%) at tile 15
     - 9.9 mV (1.42%) at tile 0
     - M9.W.5 on every strap

A strap of 5.4 um, the widest that keeps the east VSS strap inside the die, meets the drop but breaks M9.W.5. That rule states a greatest width of 2.0 um for M9, as M8.W.5 does for M8, and as drawn it flags only what is wider than 4.0 um, so the 4.0 um straps passed it while standing over the width it states. The grid generator keeps one strap set for each net on a layer, so a second strap under each bump could not be drawn with it.

The pad of a bump is 16 um wide, so all the metal under it takes current, and the M9 under a bump can be as wide as the pad if it is split into straps of the stated width. The generator now draws the middle strap of each group, 2.0 um wide, and ``flow/top/m9_straps.tcl`` draws the other four, 3.0 um apart (M9's spacing for wide metal is 1.0 um), with copies of the middle strap's M8 to M9 via arrays at every M8 strap of the same net and a pin shape on each. The east VSS group loses its two eastern straps, which would leave the die. Each column then has 10 um of M9 instead of 4.0, and both M8 and M9 keep to the 2.0 um that their rules state. On the routed top of run r13:

.. list-table::
   :header-rows: 1

   * - M9 straps
     - Worst VDD drop
     - Worst VSS drop
   * - five of 2.0 um a bump
     - 9.33 mV (1.33%) at tile 15
     - 8.76 mV (1.25%) at tile 0

A straight line through the two r12 readings (the drop against the inverse of the M9 width) left about 1.23% of the VDD drop that does not depend on M9, and foretold 1.36% at 10 um of M9; the run read 1.33%.

Clock
-----

``clk`` enters at the middle of the east edge, in line with the channel between the tile rows. It crosses the end column over the SRAMs, whose obstructions end at M4, and the trunk runs west along that channel. Each tile's clock pin is reached through the vertical channel beside it. ``hclk`` has a local tree at the east end.

The clock network is placed by script, and the tree builder fills in only below its taps:

- The trunk has four repeaters, at most 170 um apart, from the pin to the middle of the tile columns.
- A balanced binary tree of nodes in the row channel, each midway between its children, ends in a leaf buffer at the mouth of each column's vertical channel. An unbuffered M7 wire runs from it to each of the two tiles' clock pins.
- Two register taps, each beside the node that spans half the columns and driven from the trunk's end, feed the tree builder's trees for the top's registers and clock gates of those columns. The registers' tree is the deeper of the two sides, so its tap starts a level nearer the trunk than the tiles' nodes.
- Each SRAM hangs on the register tree two levels above its nearest ungated leaf, so that it is clocked ahead of the registers.
- The trunk and the channel tree route on M6 and M7 with double spacing.

The tiles' registers must be clocked with the top's, so the tile pins must lead the top's registers by the tile's own insertion, which its timing view gives. Whichever side is early gets a ``BUFx2`` delay cell where the two sides part, until they agree within 5 ps or the sign of the error changes. Every clock buffer of both levels is SLVT, and the clock gates are moved to SLVT before the tree is built, though the tree builder sizes most of the top's back to LVT or RVT. This shortened the tile's own tree from 115 to 149 ps to 96 to 127 ps at SS. Hold padding uses the SLVT delay cells, whose delay grows least from FF to SS (run r16).

.. list-table::
   :header-rows: 1

   * - Clock arrival, routed (run r17)
     - SS, mean
     - SS, range
     - FF, mean
   * - tile clock pins
     - 308.6 ps
     - 302.9 to 313.1 ps
     - 222.9 ps
   * - tile registers, through their own tree
     - 422.7 ps
     - 411.9 to 433.4 ps
     - 298.0 ps
   * - top registers
     - 417.2 ps
     - 398.0 to 436.9 ps
     - 295.4 ps

The tile registers' figures come from flat timing with both levels' netlists and parasitics. The tiles' registers lag the top's by 5.5 ps at SS, the balance loop's last step.
