Tile port budgets
=================

Every port of ``che_tile`` is registered inside the tile, and every tile
input is driven by a register of the top one cycle earlier. Every tile output
is captured by a register of the top one cycle later. A path across the tile
boundary therefore spans one period of ``clk`` from a register on one level to
a register on the other. The period is shared out between the two levels as
port delays in the tile's constraints. Port delays count from the mean clock
arrival at the registers of each level, so the tile's own clock insertion
delay is not part of either share.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Outside delay, functional (max, min)
     - Outside delay, shift (max, min)
     - Far end at the top
   * - ``lane_valid``, ``lane_sop``, ``lane_last``, ``lane_first``,
       ``lane_variant``, ``lane_data``
     - in
     - 500 ps, 0 ps
     - 5000 ps, 0 ps
     - lane feed register, south strip below the tile's column
   * - ``coef_data``
     - in
     - 500 ps, 0 ps
     - 5000 ps, 0 ps
     - regional coefficient copy, south strip (lower row) or row channel (upper row)
   * - ``rst_n``
     - in
     - 500 ps, 0 ps
     - 5000 ps, 0 ps
     - registered reset copy
   * - ``scan_en``, ``scan_in``
     - in
     - 500 ps, 0 ps
     - 5000 ps, 0 ps
     - west edge scan ports, through the top's buffers
   * - ``est_data``
     - out
     - 500 ps, 0 ps
     - 5000 ps, 0 ps
     - output feed register, north strip
   * - ``st_valid``, ``st_data``
     - out
     - 500 ps, 0 ps
     - 5000 ps, 0 ps
     - statistics reduction, south strip
   * - ``scan_out``
     - out
     - 500 ps, 0 ps
     - 5000 ps, 0 ps
     - west edge scan ports

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries
10 fF, as at the top's own ports. ``clk`` enters at the middle of the west
edge and is not budgeted.

Derivation
----------

The figures below are slow-corner estimates with the 5% derate. The period
is 1000 ps and each level's constraints take the 30 ps setup uncertainty off
its own share.

An input path at the top consists of the clock-to-output delay of the feed
register (about 90 ps), up to 90 um of repeated wire to the tile's pin (about
40 ps for one buffer and the wire) and the spread of port registers about the
mean arrival, which sign-off holds to 30 ps. The top needs about 160 ps.
Inside the tile the same path passes the port buffer (about 20 ps), up to
60 um of wire to the input register or its clock gate (about 40 ps) and the
setup time of that register (45 ps for a scan flop, 55 ps for the enable of a
clock gate). The tile needs about 120 ps.

An output path inside the tile consists of the clock-to-output delay of the
output register (about 90 ps), the wire to the edge and the port buffer
(about 60 ps). The tile needs about 150 ps. At the top the estimates of a
bottom-row tile cross the top-row tile to the north strip, about 95 um, and
the statistics of a top-row tile cross the bottom row to the south strip.
With the setup time of the capturing register and the 30 ps register spread
the top needs about 160 ps.

Both levels need between 120 ps and 160 ps of the 1000 ps, so the period is
split in half. Each side then keeps more than 300 ps in hand, which covers
the longer wires of a congested channel and the repair that the top's
clock tree brings. A minimum outside delay of 0 ps states that a port may
change right at the capturing edge. Hold at the tile's input registers is
therefore met inside the tile, which adds delay cells where the port buffer
is not enough.

In shift mode both clocks run at 10 ns and every port takes half of the
period, as at the top.
