Loment-CHE floorplan
====================

``che_top`` is a rectangle of about 3.5:1 that holds sixteen copies of the hardened tile in two rows of eight, four SRAMs and about 17,000 cells of its own logic. The tiles fill the middle of the die. The top's logic stands in a south strip under the tiles, a north strip above them, an east column and the horizontal channel between the two tile rows. The data flows from the south edge to the north edge, one lane through one tile column, and the AHB-Lite port and the clocks enter on the east edge.

.. code-block:: text

   +--------------------------------------------------------+--------+
   | north strip: output feed and output port registers      |        |
   +---+------+---+------+--- ... ---+---+------+---+------+        |
   | g | t8   | c | t9   |           | c | t14  | c | t15  |  east  |
   +---+------+---+------+--- ... ---+---+------+---+------+ column |
   | channel between the tile rows                          |        |
   +---+------+---+------+--- ... ---+---+------+---+------+        |
   | g | t0   | c | t1   |           | c | t6   | c | t7   |        |
   +---+------+---+------+--- ... ---+---+------+---+------+        |
   | south strip: port and lane feed registers, SRAMs       |        |
   +--------------------------------------------------------+--------+

   g: west gutter, c: channel between tiles, t: tile

Every size below is computed by the floorplan script from the tile's abstract and the SRAM views, so the die follows the tile when the tile is resized. The figures are those of the placed tile of run r04, 61.83 um square.

Sizes
-----

Sizes are rounded up to whole placement sites (0.054 um) across and whole rows (0.27 um) up.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Size
   * - tile
     - square at 60% utilization, from its abstract
     - 61.83 x 61.83 um
   * - channel between tiles and west gutter
     - one M7 clock wire and the top's feed-through routing, at most 10 um
     - 8.046 um (149 sites)
   * - channel between the tile rows
     - clock trunk and leaf buffers, with room for two rows of cells after the halos
     - 8.10 um (30 rows)
   * - tile array
     - 8 x 61.83 + 7 x 8.046 by 2 x 61.83 + 8.10
     - 550.96 x 131.76 um
   * - south strip
     - turned SRAM (16.72 um), 1.08 um of clearance to the tiles and a feed band of at least 19 rows
     - 24.03 um (89 rows)
   * - north strip
     - two register stages of 16 lanes of 32 bits, with their routing to 522 pins
     - 12.15 um (45 rows)
   * - east column
     - AHB-Lite port, crossing, configuration, clock and reset entry
     - 20.034 um (371 sites)
   * - die
     - 8.046 + 550.96 + 20.034 by 24.03 + 131.76 + 12.15
     - 579.04 x 167.94 um, ratio 3.45

The core is the die. The ports sit on its edges, and the rows reach the edges, so that port registers can stand next to their pins.

Tiles
-----

Tile ``i`` stands in row ``i/8`` and column ``i%8``, counted from the south-west corner, in orientation R0. The lane number is taken from the tile's instance name, and the tiles themselves are found by their master ``che_tile``. Column ``c`` begins at ``8.046 + c x 69.876`` um, and the rows begin at 24.03 um and 93.96 um.

A tile's inputs and its statistics outputs are on its south edge, its estimates leave on its north edge, and its clock pin is at the middle of its west edge. The lane feed of a lower tile is in the south strip right below it. The lane feed of an upper tile is also in the south strip, and its wires cross the lower tile on M6 and M7 to reach the channel between the rows.

SRAMs
-----

The three ``fakeram_256x64`` coefficient stores and the ``fakeram_256x128`` statistics store stand in one row at the top of the south strip, centred on the tile array, the coefficient stores to the west. Each is turned to R90, which puts its pins, all on one edge of its view, on its south side. The row runs from x = 172.48 um to 394.63 um with gaps of 4.05 um, and from y = 6.21 um to 22.93 um.

The pins face the feed band below the SRAMs rather than the tiles, because the input port registers of lanes 2 to 5 and 10 to 13 must stand within a few microns of their pins on the south edge. The band holds those registers, the SRAM address, data and output registers and the four regional copies of the coefficient word. Its top 1.08 um is a halo, which leaves 19 rows.

Keep-outs
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Kind
     - Reason
   * - channels between tiles and the west gutter, over each tile row
     - hard placement blockage
     - their rows are about 4 um long after the halos and get no taps
   * - gaps between SRAMs
     - hard placement blockage
     - no rows fit between the halos
   * - 2.0 um beside and 1.08 um above and below every macro
     - no rows
     - pin access of the tiles and SRAMs

Rows shorter than 14 um are removed. Tap cells are placed at a spacing of 25 um, and every row ends in one. The channel between the tile rows keeps its rows and takes the clock trunk.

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
     - in the channel between columns 3 and 4
   * - north
     - ``est_data`` of lanes ``c`` and ``c+8``
     - M7
     - above tile column ``c``, as on the south edge
   * - north
     - ``est_valid``, ``est_sop``, ``est_port``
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

The port registers of the ``ls_`` and ``est_`` ports are set down in the rows nearest their pins before global placement and held there while the rest of the logic is placed. They must lie within 10 um of their pins, which the port register check enforces. The top's signals route on M2 to M7. M8 and M9 carry only the supply.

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
     - strips, east column and row channel, as in the tiles
   * - M6
     - horizontal straps
     - 0.544 um
     - 4.32 um
     - over each SRAM
   * - M7
     - vertical straps
     - 0.544 um
     - 10.8 um
     - over each SRAM
   * - M8
     - horizontal straps
     - 0.8 um
     - 5.4 um
     - whole die
   * - M9
     - vertical straps, the supply pins
     - 1.6 um
     - 50 um
     - whole die, VDD at x = 12.5 + 50k um, VSS 25 um east of it

The rails reach M5 by via stacks at every strap, and the M5 straps of the strips and of the tiles (the tiles' supply pins) reach M8 by stacks through M6 and M7. The M8 pitch puts a VDD and a VSS strap over every 5.4 um of height, so the 8.1 um channel between the rows and the north strip are fed as well as the tiles. The turned SRAMs' M4 stripes run north to south, parallel to M5, so they are joined by the M6 straps crossing them, and M7 straps lift those to M8. Cut arrays from V5 to V7 are drawn at a pitch of 0.078 um and V8 at 0.114 um to keep the kit's cut spacing.

The SoC feeds the M9 straps from bumps on a 50 um pitch for each rail, with the two rails offset by 25 um in both directions:

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
   * - VDD
     - x = 12.5 + 50i, y = 22.2 + 50j
   * - VSS
     - x = 37.5 + 50i, y = 47.2 + 50j

For static IR analysis each bump is taken as three points 8 um apart along its strap, under a pad of 16 um. ``make bumps-top`` writes these points for the die of the current floorplan into the sign-off configuration. The top is allowed 1.5% of static drop and each tile 0.5%. The SRAMs draw 4 mW (256x64) and 7 mW (256x128).

Clock
-----

``clk`` enters at the middle of the east edge, in line with the channel between the tile rows. The trunk runs west along that channel, and each tile's clock pin is reached through the vertical channel beside it. ``hclk`` has a local tree in the east column.
