Loment-CHE release 1.1
======================

Release 1.1 hands ``che_top`` to chip integration with both levels signed off: sixteen hardened ``che_tile`` and four SRAMs in ASAP7, 640.224 x 182.79 um, at 1.0 GHz for ``clk`` and 500 MHz for ``hclk``, built from the frozen RTL. ``make handoff`` writes the views from a clean checkout, and the integration notes describe them. Release 1.0 is superseded.

Release 1.1 is superseded by release 1.2 (Loment-CHE release 1.2), which hands over the same layouts with more tests.

What changed since 1.0
----------------------

- The top's supply: each bump's 16 um pad covers five 2.0 um M9 straps, where 1.0 had one of 4.0 um. The static IR drop of the top is 1.33% on VDD and 1.25% on VSS against its 1.5% share, where 1.0 missed it at 1.555% (run r13). The SoC's bump pads must each join all five straps of their group (see the integration notes).
- The top's synthesis reads the tile's present timing view, so the top's netlist and layout differ from those of 1.0 (19,026 cells after synthesis, 5,371 hold buffers).
- The worst setup slack from the top's high-fanout registers off the broadcast paths is read by a script (``make report-fanout-slack``).

The tile is the same as in 1.0: its flow and inputs have not changed, and a clean checkout rebuilds its layout bit for bit.

Signed off
----------

The whole sign-off command gives SIGNOFF PASS for ``che_tile`` (run r12) and ``che_top`` (run r13) on the layouts that this release builds, recorded in ``runs/signoff.csv``, with nothing in a pending list. The release runs (``--release``), which allow nothing open and hold every recorded figure within 2%, pass for both levels on the design files of this release (run r13): SIGNOFF PASS che_top with 30 checks passed, record included, and SIGNOFF PASS che_tile with 28. Every own check passes on both layouts: flat timing across the hierarchy in both modes at SS and FF, the scan shift through all 72 chains, the four-state reset check and the bench's reset runs on the routed netlists, the slack spread, register fanout, SLVT share and floorplan checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``che_tile`` (r12)
     - ``che_top`` (r13)
   * - setup at SS, hold at FF
     - +43.1 ps, +16.0 ps
     - +9.5 ps, +9.9 ps
   * - port registers from the mean clock arrival
     - 5.5 ps
     - 19.9 ps at SS
   * - static IR drop
     - 0.22%
     - 1.33% on VDD, 1.25% on VSS
   * - DRC beyond a stock block's
     - 0
     - 0 on three draws
   * - power in the sustained workload, typical corner
     - 8.15 mW
     - 173.6 mW, tiles included

Left to later work
------------------

The README lists every weakness. The main ones are these:

- The top's clock insertion is 517 ps at SS, where about 100 ps less was sought. Run r10 shows the trials and what sets the floor of the present structure. Its OCV is paid for with about 5,400 hold buffers on the stream inputs, and the top's setup margin is +9.5 ps on those inputs.
- The IR figures hold only for the bump map assumed here; the SoC's own feed may differ.
- The SRAMs are the kit's fakeram abstracts, with a typical view only and no layout. Every path into or out of an SRAM, and the SRAMs' power, is an estimate, and the GDS holds empty SRAM cells that a real memory must replace.
- Four mutants survive at the top and three at the tile, all in reset terms of clock-gate enables but one (``access_served`` of the coefficient store), and no test for them was added.
