Loment-CHE specification
========================

Loment-CHE smooths least-squares SRS channel estimates across comb subcarriers for a 64-antenna massive-MIMO baseband SoC, and keeps per-port channel statistics that choose the smoothing filter. The block is hardened once in ASAP7 as ``che_top`` and placed twice in the SoC, once for each 100 MHz carrier. The compute clock runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C). Sixteen identical tiles (``che_tile``) carry the arithmetic. The top holds the sequencing, the four SRAMs and the statistics path.

What is seen at the ports and registers is given in the Loment-CHE interface document. This document gives the structure that produces it.

Data flow
---------

The least-squares estimates arrive on sixteen lanes of 32 bits at the south edge, one comb subcarrier a lane and cycle. Lane ``i`` feeds tile ``i``, which serves antennas ``4i`` to ``4i+3`` in turn as the four sweeps of a burst pass. Each tile holds a nine-sample delay line, the window select, ten 16 x 12 multipliers (five taps, I and Q), the sums, the rounding and the saturation, and the statistics accumulators. The smoothed estimates leave on the north edge with the alignment of the input.

The header sequencer in the top judges each burst's header, counts its beats, and gives every beat its sweep position, its window variant and the coefficient address. One coefficient word of 60 bits is read for each beat and broadcast to all sixteen tiles. At the end of a burst every tile sends its four sums to the top, which adds them, averages them into the port's row of the statistics SRAM, chooses the port's next coefficient set and then returns the port's credit.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``che_tile``
     - tile
     - lane datapath and statistics, registered at every port
   * - ``che_delay_line``
     - tile
     - nine-sample shift register, window select and the residual of the fixed smoother
   * - ``che_fir``
     - tile
     - ten 16 x 12 multipliers and the two sums
   * - ``che_round_sat``
     - tile
     - rounding half away from zero and saturation to 16 bits
   * - ``che_tile_stats``
     - tile
     - power, lag-one correlation and the residual against a fixed smoother, with a snapshot register
   * - ``che_ahb_port``
     - top
     - AHB-Lite protocol and the fabric half of the crossing
   * - ``che_cfg``
     - top
     - registers, staging registers and the compute half of the crossing
   * - ``che_hdr_seq``
     - top
     - header acceptance, beat count, window variant, coefficient address, tile control
   * - ``che_coef_store``
     - top
     - three 256x64 SRAMs with their stream and AHB ports
   * - ``che_stat_store``
     - top
     - the 256x128 SRAM, the 256 history flops and their arbitration
   * - ``che_bcast``
     - top
     - cloned registers that carry coefficients and control to the tiles
   * - ``che_reduce``
     - top
     - sum of the sixteen tiles' statistics
   * - ``che_cov_update``
     - top
     - scaling to the longest burst and the running average ``S' = S + ((X - S) >>> w)``
   * - ``che_set_select``
     - top
     - delay-spread and SNR bins against the thresholds
   * - ``che_credit``
     - top
     - credit return
   * - ``che_sram_256x64``, ``che_sram_256x128``
     - top
     - wrappers of the ``fakeram_256x64`` and ``fakeram_256x128`` macros
   * - ``che_clock_gate``, ``che_sync``, ``che_reset_sync``
     - both
     - wrappers of the ICG cell, the two-flop synchronizer and the reset synchronizer

The tap count is the package constant ``che_pkg::TAPS`` (5). The tile takes it as the default of its parameter ``TAPS`` (3 to 5), and the top uses it for the window variant, so the two agree.

Tile ports
~~~~~~~~~~

Every port of ``che_tile`` is registered inside the tile. Edges are the top's pipeline edges of the Pipeline section, so the tile's input register takes a beat at edge 2.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - compute clock
   * - ``rst_n``
     - in
     - 1
     - the tile's reset, from its region's copy of the tile reset, two edges after the rest of the compute domain
   * - ``lane_valid``
     - in
     - 1
     - beat valid. The input register takes ``lane_valid``, ``lane_sop``, ``lane_first``, ``lane_last``, ``lane_variant`` and ``lane_data`` together and ignores them while ``lane_valid`` is low
   * - ``lane_sop``
     - in
     - 1
     - first beat of a burst
   * - ``lane_first``
     - in
     - 1
     - first beat of a sweep (``k`` = 0)
   * - ``lane_last``
     - in
     - 1
     - last beat of a completed burst only, so a cut burst has none
   * - ``lane_variant``
     - in
     - 3
     - the beat's window variant ``v``
   * - ``lane_data``
     - in
     - 32
     - the beat's sample, I in bits 31:16 and Q in bits 15:0
   * - ``coef_data``
     - in
     - 60
     - taps 0 to 4 of the word of the beat's variant, 12 bits each from bit 0, taken 4 edges after the beat (edge 6); taps from ``TAPS`` up are unused
   * - ``est_data``
     - out
     - 32
     - the beat's estimate, 12 edges after the beat is taken (edge 14)
   * - ``st_valid``
     - out
     - 1
     - after a beat with ``lane_last``, high for four edges from the 16th edge after that beat; a cut burst sends none
   * - ``st_data``
     - out
     - 32
     - ``P``, ``Cr``, ``Ci`` and ``R`` of the tile's lane on those four edges in that order, each a 32-bit two's complement sum
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - 1, 4, 4
     - the tile's four scan chains

Pipeline
--------

Latency is counted in register edges after the input port register captures beat ``k`` at edge 0. The estimate of ``k`` reaches the output port register at edge 16 for every tap count. The tile's share is fixed at 12 edges, from its input register (edge 2) to its output register (edge 14).

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
     - Coefficient path of the beat
   * - 0
     - input port
     - south strip
     - header captured
   * - 1
     - lane feed, beat control
     - south strip
     - statistics SRAM takes the port address (first beat)
   * - 2
     - tile input, delay line position 0
     - tile
     - set index register
   * - 3
     - delay line position 1
     - tile
     - coefficient SRAM takes ``{v mod 2, set}``
   * - 4
     - delay line position 2
     - tile
     - SRAM output register
   * - 5
     - delay line position 3
     - tile
     - four regional copies
   * - 6
     - delay line position 4
     - tile
     - tile coefficient input register
   * - 7
     - window, residual of the fixed smoother
     - tile
     - one coefficient copy for each multiplier
   * - 8
     - partial products, first compressor levels
     - tile
     -
   * - 9
     - products in carry-save form
     - tile
     -
   * - 10
     - products of all taps and the rounding row compressed to two pairs
     - tile
     -
   * - 11
     - one carry-save pair, low ten bits resolved to carry and tie
     - tile
     -
   * - 12
     - final add with the rounding increment, low byte saturated
     - tile
     -
   * - 13
     - top byte saturated, statistics operands, power squares in carry-save form
     - tile
     - statistics take the estimate
   * - 14
     - tile output
     - tile
     -
   * - 15
     - output feed
     - north strip
     -
   * - 16
     - output port
     - north strip
     -

Position ``p`` of the delay line holds sample ``k + 4 - p`` while beat ``k`` is in position 4. Tap ``t`` of the window of variant ``v`` is taken from position ``4 + v - t``, which lies in 0 to 8 for every tap count, so the latency does not depend on it. The window never reaches past the last sample of a sweep, so the delay line only needs to keep shifting for four cycles after a burst's last beat. Each position's clock gate is therefore enabled by the valid of the position before it.

The stages from edge 8 are cut by delay rather than by function, so that the worst setup slack of the multiply, sum and round stages lies within 100 ps. A stage is every register at one edge, so the statistics operands count with edge 13. Placement swaps cells to RVT wherever slack allows, so a stage's placed slack follows its logic depth in RVT. The cut was therefore set by depth: each stage holds about 700 ps of RVT logic at the slow corner, and synthesis builds every stage for 500 ps less than the period.

Memories
--------

The three coefficient SRAMs hold 128 sets of five variants. Variant ``v`` of set ``s`` is in SRAM ``v/2`` at row ``{v mod 2, s}``, so half of the third SRAM is unused. Every beat reads one SRAM, chosen by its variant, so with five taps the middle SRAM is read on all but three beats of a sweep, and the AHB port writes a coefficient word in one of those free cycles.

The statistics SRAM holds one 128-bit row for each port, with the averaged power, lag-one correlation and residual power, and the selected set. The row layout and the scaling are given in the interface document. Full-scale sums over an 816-subcarrier burst need 31, 32, 32 and 35 bits. Each field therefore drops its two lowest bits, and the residual four, so that the four fields take 120 bits and the set and one zero bit the rest of the row. Before the bits are dropped, the sums of a burst shorter than 409 subcarriers are shifted up to the scale of the longest burst, so a short burst keeps its low bits. A field's lowest kept bit is then worth at most four units of the top-eight-bit products at the longest burst, sixteen for the residual, which is below the noise of any realistic estimate.

The SRAMs have no reset and no write mask. The 256 history flops in ``che_stat_store`` are cleared by ``rst_n`` and read with the header, so a port's first burst after reset takes the default set whatever the SRAM holds. Staging registers of 64 and 128 bits on the compute side let the AHB port write a row whole.

The fakeram models have a typical view only. Their clock-to-output of 218 ps becomes 240 ps with the 10% derate of sign-off, which leaves about 700 ps for the mux and the wire to the SRAM output register at edge 4.

Statistics path and credit budget
---------------------------------

The residual is taken from the input samples in delay line positions 3 to 5 while the beat is in position 4 and registered at edge 7. A sweep starts at a beat with the first flag and ends at the burst's last beat or where the next beat has the first flag, and these choose the mirrored neighbour. The residual is carried to edge 13 with the estimate. The tile accumulates its four sums as its estimates pass edge 13, copies them to a snapshot register after the burst's last estimate, and sends them to the top in four beats. The top adds the sixteen tiles, reads the port's row, scales the sums by the burst length, averages, runs the selection and writes the row. The credit leaves in the next cycle.

The selection makes 22 comparisons with one shared multiplier of 16 x 31 bits, pipelined over several cycles, rather than 22 multipliers. The credit budget is 64 cycles after the last estimate at the output port, and the path is designed to use about 45. The shortest burst is 48 beats, so the update path takes one burst's statistics every 48 cycles and keeps the port of each burst in a short queue.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Domain
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - tiles, stream, SRAMs, statistics, registers
   * - ``hclk``
     - ``hclk``
     - 2.0 ns
     - 10 ns
     - AHB-Lite port

The clocks are asynchronous. An AHB access crosses by a four-phase request and acknowledge through ``che_sync``, with the address and data held stable while the request is high. Each crossing path has a ``set_max_delay`` of 1.0 ns and no hold check. The compute half reports an ``armed`` flag, which falls after a compute reset and rises again only once the port has answered it with its ``fence`` flag and no request is up, so that the port sees every reset and a request is answered exactly once (see Functional ECO 2).

``ls_ready`` is the registered AND of the tiles' release from reset and ``CONTROL.enable``, which lives in ``che_cfg`` and is cleared with the other registers by the compute reset. The stream therefore waits for software after every compute reset, since the thresholds, weight and default set have returned to their reset values.

Every flip-flop is reset synchronously or not at all, because ASAP7 scan flops have no asynchronous reset. ``rst_n`` is asynchronous at its pin and passes through ``che_reset_sync``, so the clock must run while it is asserted. The tiles receive a registered copy of the synchronized reset. ``hresetn`` is released synchronously to ``hclk``, as AMBA requires, so the AHB port uses it directly as a synchronous reset and times it like the other AHB inputs. Only the copy sent to the compute domain is synchronized, and it empties the staging registers.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 100 MHz and ``scan_en`` is 1. Every flop is a scan flop, each chain stays in one clock domain and holds at most 1,000 flops, and the tile has four chains. Clock gates are ICG cells with their test enable on ``scan_en``, one for each pipeline stage group. A group's enable is the valid of the stage that feeds it, or the domain's reset, so that reset reaches gated flops. The input port register is not gated, because the 650 ps input budget leaves no room for the gate's enable setup. Scan outputs are gated by ``scan_en``.

``clk`` is balanced across both levels: a placed trunk and channel tree reach the tiles' clock pins and two register taps, the tile's own tree and the tree builder's register trees do the rest, and the tile pins lead the top's registers by the tile's own insertion. Every clock buffer is SLVT. The insertion at the top's registers is 417 ps at SS, and its 5% OCV on both sides of a port path is paid for in hold padding on the stream inputs. The floorplan document (Clock) gives the structure and its figures.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Derivation
   * - ``ls_*`` to input port register
     - 320 ps
     - 1000 ps less the 650 ps input delay and 30 ps setup uncertainty
   * - output port register to ``ls_credit_*``, ``ls_ready``
     - 320 ps
     - 1000 ps less 650 ps and 30 ps
   * - output port register to ``est_*``
     - 520 ps
     - 1000 ps less 450 ps and 30 ps
   * - AHB inputs to the first ``hclk`` register
     - 970 ps
     - 2000 ps less 1000 ps and 30 ps
   * - crossing paths
     - 1000 ps
     - ``set_max_delay``, clock latency ignored

The port registers stand within a few microns of their pins and are not gated. Their clock arrival is held to the sign-off clock check at each level, which for ASAP7 allows 5% of the period or 30 ps from the mean. The tile's own port budgets are derived in the tile budget document.

Broadcast registers
-------------------

The coefficient word and the beat control reach all sixteen tiles through the same tree of cloned registers. No register of the table below drives more than 24 sinks. A sink is an input pin of a cell or macro or an output port, counted through the buffers and inverters that the layout inserts, so a tile's pin counts once at the top. The limit holds in the placed and in the routed layout of each level. Registers off these paths, such as the synchronized compute reset, are not bound by it.

.. list-table::
   :header-rows: 1

   * - Level
     - Register
     - Edge
     - Function
   * - top
     - ``u_bcast.region_valid``, ``region_sop``, ``region_last``, ``region_first``, ``region_variant``
     - 1
     - beat control for the tiles of each region: valid, the port switch at a burst's first beat, the sweep flags and the window variant
   * - top
     - ``u_coef_store.read_valid_3``, ``u_coef_store.read_sram_3``
     - 3
     - valid of the coefficient read, which enables the output register's clock gate, and the SRAM select, one copy for each ten bits of the word
   * - top
     - ``u_coef_store.coef_word``, ``u_coef_store.coef_valid``
     - 4
     - SRAM output register, and its valid, which enables the clock gates of the regional copies
   * - top
     - ``u_bcast.g_region[r].region_coef``
     - 5
     - coefficient copy of region ``r``, for tiles ``4r`` to ``4r+3``
   * - tile
     - ``u_delay_line.valid``
     - 2 to 9
     - beat valid along the delay line, which enables the next position's clock gate and, at position 3, the coefficient input register's
   * - tile
     - ``u_delay_line.line_control[p].beat_control``, ``beat_variant``
     - 2 to 5
     - sop, last and first flags and the window variant along the delay line
   * - tile
     - ``u_fir.coefficient``
     - 6
     - coefficient input register
   * - tile
     - ``u_fir.coefficient_copy``
     - 7
     - one copy of the five coefficients for each multiplier
   * - tile
     - ``u_fir.tap_multipliers[t].half_multiplier[h].u_multiplier.first_coefficient``, ``second_coefficient``
     - 8, 9
     - coefficient bits of the multiplier's later partial-product rows

Floorplan and power
-------------------

The tiles stand in two rows of eight, all in R0, with channels just under 10 um, under a die of about 3.5:1. The four SRAMs stand upright (R0, R180, MX or MY only, since fins and gates keep one direction on the die) in a column at the east end, in two sub-columns whose pins face a logic channel between them. The south strip holds the input port and lane feed registers under their tiles' columns, and the header, credit and ready pins and registers at its east end under the SRAM column. The north strip holds the output feed and output port registers. The end column also holds the AHB port, the crossing, the registers and the clock and reset entry. The sizes, the pin plan and the power grid are derived in the floorplan document.

The tiles route on M1 to M5 and the top on M6 and M7 over them. M8 and M9 carry the power mesh. The 2% static drop is shared as 0.5% inside a tile and 1.5% in the top, because the two drops add. For IR each 256x64 SRAM draws 4 mW and the 256x128 SRAM 7 mW.

Functional ECO 1
----------------

Release 1.4 clears ``est_data`` with the compute reset. Each of the 512 output port registers (``output_data`` of the sixteen tile columns, in the north strip) takes the synchronized compute reset as a synchronous clear, as ``est_port`` and ``est_nsc`` do, so its D input becomes ``compute_rst_n & feed_data``. Their clock gate already opens while the domain is in reset, since ``output_enable`` includes ``!compute_rst_n``, and stays closed after it until ``est_valid_feed``. The registers therefore clear at the first edge with ``compute_rst_n`` low and hold 0 until the first estimate. That edge is ``E3``, two cycles after the first edge that samples ``rst_n`` low, as the interface document gives (Resets, Estimate outputs in a compute reset). No register, port, clock gate or clock net is added, and the tiles, the SRAMs and their views are unchanged.

The change is made as an ECO on the routed top of release 1.3. The sources of release 1.3 stay as they are, so that the build still makes its database. The RTL, model and bench changes are patches in ``eco/eco1`` that the build applies to a copy, and the ECO stage edits the routed database. It places one AND gate before each register, next to it, and buffers the reset from its present tree to the north strip. It then legalizes with every cell of the start locked, routes the changed nets incrementally, mends setup and hold on the new paths and writes the ECO database. Equivalence compares the ECO netlist with the patched RTL's synthesis.

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Derivation
   * - gates
     - 512
     - one 2-input AND gate for each output port register
   * - reset buffers
     - 33 to 44
     - 22 leaf buffers at about 24 sinks each, and 11 to 22 repeaters along the 650 um run from the synchronizer in the east column to the west end of the north strip
   * - cells for the new paths
     - up to 24
     - the reset path is a full cycle and needs no hold cell; the data path gains a gate, so its hold improves; a few repeaters or delay cells may mend slew or margin
   * - cells added
     - 580 at most
     - the three rows above
   * - cells moved or removed
     - 0
     - every start cell is locked, and only filler cells give way
   * - nets routed again
     - 1,180 at most
     - 512 data nets split by their gates, 512 new gate outputs, the reset branch and up to 44 buffered reset nets (1,069), and 10% more for neighbours' wires that the router moves
   * - area
     - about 50 um2
     - of gates, in a north strip of 7,780 um2 that holds about 373 um2 of flops
   * - timing
     - one cycle
     - reset path about 650 um from the east column, against a present slack of +158 ps at 1,194 sinks; the data path loses one gate delay of setup
   * - power
     - under 1 mW
     - one more gate for each output bit, toggling with the data, against 172 mW

The ECO has its own sign-off configuration with the top's limits unchanged. Its ``[frozen]`` table keeps the ports, pins, pin order, outline, clock tree and placement of the release 1.3 database, and its goals hold the figures above.

Functional ECO 2
----------------

Release 1.5 mends the AHB crossing and the statistics path around a short compute reset, so that every reset that meets the minimum behaves as the interface document gives (Resets, AHB accesses in a compute reset).

The crossing is a four-phase handshake of ``req`` and ``ack``, with ``armed`` from the compute domain telling the port that requests are served. The ECO makes three changes:

* The port never drops a request. A transfer in its data phase waits for its acknowledge, and ``req`` falls only on the acknowledge. While the port sees ``armed`` low it ends new transfers with ERROR without a request.
* The compute side answers every request. ``reset_seen`` is set by the reset and cleared when the domain arms again, and while ``armed`` is low or ``reset_seen`` is set the domain takes no request and answers each with ``ack`` and ``ack_error``. A memory access done at the first edge of the reset is still acknowledged as done, and the write enables of the memories are held off for bus writes from that edge, so no refused write reaches a row. The update's write to the statistics memory is not held off.
* The port hands every reset back. A new ``hclk`` register ``fence`` is high while the port sees ``armed`` low and ``hresetn`` is high, and reaches the compute domain through a two-flop synchronizer. ``armed`` no longer has a reset. After a reset it falls once ``fence`` is low, so a rise that the port has not yet seen is never cut short, and it rises again once ``fence`` is high and no request is up. ``armed`` therefore stays low until the port has seen it low, at any ``hclk`` phase and period.

The tiles take the compute reset two edges after ``che_reduce``, which counted the statistics beats that they sent in between. A new register ``taking`` is cleared by the reset and set at the last edge of the tiles' reset, seen as the tiles' reset still low after the root of their reset tree has been released. The root rules out a low that the tile reset registers hold from before a one-edge reset at power-up. Beats count only while ``taking`` is high.

The change is made as an ECO on the database of Functional ECO 1, as that ECO was made on release 1.3. The patches of ``eco/eco2`` go on top of those of ``eco/eco1`` in a copy of the sources. The ECO stage finds each cell by query, rewires the D inputs of the changed registers through new gates that keep the old logic as one input where the function allows, and adds the five registers next to a neighbour whose clock, scan enable and chain position they take. The beat mask joins the compute reset on the input of the gate that gathers the tiles' valid lines, because the path from the tiles has only a few picoseconds of slack. Every start cell stays locked in legalization, the changed nets are routed incrementally, and hold on the new paths is checked on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Derivation
   * - registers
     - 5
     - ``fence`` in the port, the two flops of its synchronizer, ``reset_seen`` and ``taking``
   * - gates
     - up to 60
     - about 25 for the port's request and transfer states and the compute side's ``armed``, ``ack``, ``ack_error`` and ``decoding``, 5 for the memory write enables, about 10 for ``reset_seen`` and the synchronizer, and about 8 for ``taking`` and the beat mask
   * - cells for the new paths
     - up to 15
     - hold cells on the new ends, and repeaters for the long run from the tile reset root to ``che_reduce``
   * - cells added
     - 80 at most
     - the three rows above
   * - cells moved or removed
     - 0
     - every start cell is locked, and each changed register keeps its old logic as an input, so no start cell is left without loads
   * - nets routed again
     - 150 at most
     - about 100 nets at the new cells, and half as many again for neighbours' wires that the router moves
   * - timing
     - one cycle
     - the new paths run between registers of the east column, and the beat mask is off the path from the tiles
   * - power and area
     - under 0.1 mW, under 10 um2
     - five registers and about 50 small gates that switch only around resets and bus transfers

The ECO has its own sign-off configuration with the top's limits unchanged. Its ``[frozen]`` table keeps the ports, pins, pin order, outline and placement of the database of Functional ECO 1. The clock tree keeps its cells and places, but the five registers join its leaf nets as new sinks, so it is not among the kept items.
