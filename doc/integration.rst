Loment-CHE integration notes
============================

``che_top`` is delivered as one hard macro of 640.224 x 182.79 um with sixteen hardened ``che_tile`` copies and four SRAMs inside. The SoC carries two copies of it, one for each 100 MHz carrier. This document states what the SoC must provide around each copy and what the hand-off views contain. Port behaviour and registers are given in the Loment-CHE interface document, and the pin plan and power grid in the Loment-CHE floorplan document.

Figures marked as estimates rest on the typical-only SRAM views or on the tile's abstract and timing model rather than on the tile's own layout.

Two copies in the SoC
---------------------

Each copy serves the 64 antennas of its carrier on its own stream and holds its own coefficient sets and port statistics. The two copies never exchange data.

.. list-table::
   :header-rows: 1

   * - Item
     - Between the two copies
     - Notes
   * - ``clk``
     - may share one 1.0 GHz source
     - each copy has its own pin and its own tree behind it, so each pin is a separate sink of the SoC's tree (see Clocks)
   * - ``hclk``, ``hresetn``
     - shared with the AHB-Lite fabric
     - both copies sit on the same fabric clock and fabric reset
   * - ``rst_n``
     - may be shared or separate
     - each copy synchronizes its own, so one carrier can be reset alone
   * - AHB-Lite port
     - one bus, separate selects
     - each copy is a subordinate with its own ``hsel`` and its own base address. The interconnect returns the selected copy's ``hrdata``, ``hreadyout`` and ``hresp``
   * - ``ls_*``, ``est_*``
     - separate
     - each copy takes its carrier's stream and returns its own credits, with 256 ports of its own
   * - coefficient sets, registers
     - separate
     - software loads and enables each copy on its own (see Reset and enable)
   * - ``VDD``, ``VSS``
     - shared nets
     - each copy's M9 straps take their own bumps (see Supply)
   * - ``scan_en``
     - may be shared
     - one shift enable can drive both copies
   * - ``scan_in``, ``scan_out``
     - separate
     - 72 chains a copy, 144 in all, which the SoC's test controller connects or concatenates

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from the signed-off layouts of both levels, without remaking them. It reads each Liberty back in the timer, with a netlist that holds one copy of the block, and each abstract in the placer, on a small floorplan that places one copy and connects its supply pins. The target fails if any of these reads fails.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corners
     - Rests on
   * - GDS with the sixteen tiles merged
     - ``che_top.gds``
     -
     - SRAM cells are empty, because the ``fakeram`` macros have no layout
   * - abstract
     - ``che_top.lef``
     -
     - the routed layout
   * - timing models, one for each mode and corner
     - ``che_top_func_ss.lib``, ``che_top_func_ff.lib``, ``che_top_shift_ss.lib``, ``che_top_shift_ff.lib``
     - SS and FF
     - the tiles' timing models and the typical-only SRAM views at the same corner
   * - netlist and parasitics
     - ``che_top.v``, ``che_top.spef``
     - SS and FF
     - one set of extraction rules serves both corners
   * - constraints by mode and corner
     - ``che_top_func_ss.sdc`` and the three others
     - SS and FF
     - the block's own SDC, as the timer resolved it on the routed layout
   * - tile views, for flat timing of the block
     - ``che_tile.lef``, ``che_tile_ss.lib``, ``che_tile_ff.lib``, ``che_tile.v``, ``che_tile.spef``
     - SS and FF
     - the routed tile with extracted wires

Abstract
~~~~~~~~

The abstract has the signal pins on M6 and M7 and the supply pins ``VDD`` and ``VSS`` on the M9 straps alone. Every layer from M1 to M9 is obstructed over the whole outline, so no SoC wire may cross the block. The abstract writer also makes pins of the rail and strap ends that meet the die's edge on M1, M2 and M8, and these are left out of the supply pins, because the obstructions cover them and the SoC must not connect to them. The M9 straps and the obstructions reach 0.023 um um beyond the outline at the north and south edges.

Timing models
~~~~~~~~~~~~~

There is one model for each mode and corner, and the SoC loads the model of the mode and corner it is timing. The modes differ in their case analysis. A single model for both would have to be written with ``scan_en`` free, which puts the shift paths' arcs beside every functional one, so that the SoC could not tell the modes apart. Each model is written in a session of its own, with one corner and one mode loaded, from the routed layout with its extracted wires. The ports carry no driving cell while a model is written, because the driving cell's delay would otherwise enter every arc.

Each model holds the block's own 5% derate in its setup and hold values. Its clock-to-output arcs are not derated, so the SoC applies its own derate to the ``che_top`` instance as to any cell. The clock tree path arcs on ``clk`` and ``hclk`` carry the insertion delay behind each pin.

Each model holds none of the path exceptions of the block's SDC that name a point with ``-through`` or ``-to``, so the SoC's constraints repeat those that end at the block's ports.

Against the routed layout, timed under the same SDC on its netlist and SPEF, the models give the setup and hold of the ``ls_`` inputs and the clock-to-output of the ``est_`` outputs within 0.9 ps at SS and 0.6 ps at FF (1.4 ps in shift mode, run r13). An SoC that times the block flat in OpenSTA in shift mode finds no path at the ``est_port`` and ``est_data`` outputs, because OpenSTA clocks no register behind a clock gate whose test enable is held at 1. The models keep those arcs.

Every arc or check of a model whose path starts or ends at an SRAM is an estimate, because the SRAMs have a typical view only, which is used at every corner with a 10% derate. The top's models and constraints see the tiles through the tiles' timing models, so every path into or out of a tile rests on an abstract as well. Flat timing with the tile netlists and both levels' parasitics, each wire across a tile's edge whole, agrees with it (setup +40.0 ps by sign-off through the models and +35.4 ps flat at SS on the ECO 2 database in run r20).

The constraints name the register whose clock arrival lies nearest the mean, and the timer picks it at each corner, so each corner has its own file.

Clocks
------

``clk`` and ``hclk`` are asynchronous and need no phase relation. Both enter on the east edge on M6, ``clk`` at the middle of the channel between the tile rows. Each runs through the block's own tree, whose insertion delay the SoC's tree must allow for.

.. list-table::
   :header-rows: 1

   * - Pin
     - func
     - shift
     - Insertion delay at SS, registers (mean)
     - Insertion delay at FF, registers (mean)
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - 398.0 to 436.9 ps (417.2 ps)
     - 280.8 to 308.9 ps (295.4 ps)
   * - ``hclk``
     - 2.0 ns or longer
     - 10 ns
     - 94.7 to 97.3 ps (96.1 ps)
     - 57.7 to 59.8 ps (58.8 ps)

The tiles' clock pins are reached 302.9 to 313.1 ps at SS and 218.5 to 226.4 ps at FF after the ``clk`` pin, and the tiles' registers through their own trees 411.9 to 433.4 ps (mean 422.7 ps) at SS. The figures are taken on the routed layout with its extracted wires, in run r17, and the ECOs leave the tree's cells as they were, ECO 2 hanging five registers on its leaf nets (417.2 ps mean insertion at the top's registers in run r20).

Port budgets
------------

The block's SDC gives each port a budget outside the block. Every budget counts from the mean clock arrival at the block's registers, not from the clock pin. The registers at the ports stand within 10 um of their pins and are clocked within 13.2 ps at SS and 14.3 ps at FF of that mean in func mode (run r19), which the sign-off clock check holds to 5% of the period. An input budget of 650 ps therefore means that the data must be at the pin no later than 650 ps after the clock edge has reached the block's mean register, and an output budget of 450 ps leaves 450 ps from the pin to the SoC's capturing register, counted back from the next such edge. The budgets hold when the SoC clocks the neighbouring registers at the block's mean arrival, which a tree that balances each ``clk`` pin with its insertion delay does. The budgets assume a driver of ``BUFx4`` strength and 10 fF of load at every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside delay in func (max, min)
     - Outside delay in shift (max, min)
   * - ``ls_valid``, ``ls_sop``, ``ls_port``, ``ls_nsc``, ``ls_init``, ``ls_data``
     - south
     - ``clk``
     - 650 ps, 0 ps
     - 5000 ps, 0 ps
   * - ``ls_ready``, ``ls_credit_valid``, ``ls_credit_port``
     - south
     - ``clk``
     - 650 ps, 0 ps
     - 5000 ps, 0 ps
   * - ``est_valid``, ``est_sop``, ``est_port``, ``est_nsc``, ``est_data``
     - north
     - ``clk``
     - 450 ps, 0 ps
     - 5000 ps, 0 ps
   * - AHB-Lite inputs and outputs, ``hresetn``
     - east
     - ``hclk``
     - 1000 ps, 0 ps
     - 5000 ps, 0 ps
   * - ``scan_in[0]`` to ``scan_in[70]``, ``scan_out[0]`` to ``scan_out[70]``
     - west
     - ``clk``
     - see below
     - 5000 ps, 0 ps
   * - ``scan_in[71]``, ``scan_out[71]``
     - west
     - ``hclk``
     - see below
     - 5000 ps, 0 ps
   * - ``rst_n``
     - east
     -
     - 1000 ps from the pin, no hold check
     - 1000 ps from the pin, no hold check

In func mode ``scan_in`` is held at 0 and the scan outputs are 0. The outputs get a token budget of 100 ps only to keep their paths constrained, and those of the tiles' chains, 0 to 63, have ten cycles, since the tiles' models cannot carry the constant from ``scan_en``.

Seen through a timing model, the same ports are timed from the clock pin, and the insertion delay makes the setup of an input negative. ``ls_data[112]`` has a setup and hold of -147.2 and 304.3 ps at SS and -132.5 and 239.7 ps at FF, and ``est_data[0]`` a clock-to-output of 610.9 and 517.8 ps at SS and 391.8 and 335.2 ps at FF (run r17). The ECO of release 1.4 adds a gate before each output port register's D input, and neither ECO changes a path to or from a port.

Reset and enable
----------------

``rst_n`` may be asserted and released asynchronously, but ``clk`` must run while it is low, because it is synchronized on ``clk`` and every flop resets synchronously. ``hresetn`` must be asserted and released synchronously to ``hclk``, as AMBA requires, and ``hclk`` must run while it is low. Each copy is brought up as follows:

#. Start ``clk`` and ``hclk``, assert ``hresetn`` and hold ``rst_n`` low across at least 2 rising edges of ``clk`` (1 when it is driven synchronously to ``clk``). ``est_data`` reads 0 from the third edge after the first that samples ``rst_n`` low until the first estimate.
#. Release ``hresetn`` and ``rst_n``. AHB accesses end with ERROR, and have no effect, until the port sees the release of ``rst_n`` (Loment-CHE interface, AHB accesses in a compute reset). After a long reset that is the second ``hclk`` edge after the fifth ``clk`` edge that follows the release. For a four-state simulation of the block, hold both resets at power-up until ``hclk`` edge ``Ha`` of the power-up reset has passed, the second rising ``hclk`` edge after ``clk`` edge ``E1 + 3``. Otherwise the AHB handshake can keep unknown values at any ``hclk``: the port's request has no reset and the compute side's acknowledge follows it, so an unknown request and acknowledge keep each other when the compute domain leaves reset before the port has answered it. The logic itself settles from any state, as the sign-off gate-level runs from random starts and from all ones show.
#. Load the coefficient sets, ``WEIGHT``, ``DEFAULT_SET``, ``DS_THRESHOLD`` and ``SNR_THRESHOLD``. A coefficient word is written as two words, half 0 first, and a statistics row as four, because a row reaches its memory only with its last word.
#. Write 1 to ``CONTROL.enable``.
#. ``ls_ready`` rises no later than 3 ``clk`` cycles after the ``hclk`` edge at which the OKAY response of that write is sampled. The upstream block then holds one credit for each of the 256 ports.

After every later compute reset software must load the registers again and set ``enable``. A later reset must be low across at least two rising edges of ``clk``, or one when driven synchronously, at any time. Every access from the edge at which the port learns of it ends with ERROR and has no effect, so software sees each reset and loads the registers again. The coefficient sets survive it, because the SRAMs have no reset. ``hresetn`` resets the AHB port alone and leaves the stream running.

Supply
------

The block has one supply, ``VDD`` and ``VSS``, taken from the M9 straps that are its supply pins. The straps are 2.0 um wide and run north to south over the whole height, in groups of five 3.0 um apart, 13 groups for each rail, with a ``VDD`` group centred at x = 12.5 + 50k um and a ``VSS`` group 25 um east of it. The east ``VSS`` group has three straps, 65 ``VDD`` and 63 ``VSS`` straps in all. M8 and M9 over the block are the block's own mesh.

The SoC feeds the straps from bumps on a 50 um pitch for each rail, with the two rails offset by 25 um in both directions, ``VDD`` at x = 12.5 + 50i and y = 22.2 + 50j um and ``VSS`` at x = 37.5 + 50i and y = 47.2 + 50j um from the block's origin. Each bump's pad, 16 um wide, must cover and join all the straps of its group. The sign-off configuration takes each bump as such a pad, at three points 8 um apart along each strap of the group, and the IR figures hold only for that feed.

The 2% static drop is shared as 0.5% inside a tile and 1.5% in the top, measured from the bumps. The drop of the routed ECO 2 database is 1.32% at the tiles between the bump rows (run r20), within the top's 1.5% share, and 0.24% inside a tile (run r17), for 172.4 mW a copy: 43.0 mW of the top's own cells and SRAMs and 8.09 mW for each tile by its own run, in the sustained workload at the typical corner. Both figures are estimates, because the SRAMs are counted at their Liberty power and the specification's allowance of 4 mW (256x64) and 7 mW (256x128) on top.

Test
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. ``scan_en`` is also the test enable of every clock gate, so every gate is open while it is high, and the scan outputs are held at 0 while it is low. The SoC's ATPG flow must hold ``scan_en`` low in capture. Every chain enters and leaves on the west edge and stays in one clock domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Route
   * - 0 to 63
     - ``clk``
     - 771 to 773
     - chain ``4t + c`` through chain ``c`` of tile ``t``
   * - 64 to 70
     - ``clk``
     - 821 to 824
     - the top's own flops
   * - 71
     - ``hclk``
     - 105
     - the top's own flops

No chain holds more than 1,000 flops. Where the layout's scan flop has only an inverted output, the flop captures the complement of its predecessor. The chain listing of the layout gives each flop's position and polarity.

At the top, chains 0 to 63 are timed through the tiles' timing models, so the shift timing of those chains in the models is an estimate.
