Loment-CHE release 1.0
======================

Loment-CHE release 1.1 supersedes this release: its top is signed off.

Release 1.0 hands ``che_top`` to chip integration: sixteen hardened ``che_tile`` and four SRAMs in ASAP7, 640.224 x 182.79 um, at 1.0 GHz for ``clk`` and 500 MHz for ``hclk``, built from the frozen RTL. ``make handoff`` writes the views from a clean checkout, and the integration notes describe them.

Signed off
----------

``che_tile`` is signed off: the whole sign-off command gives SIGNOFF PASS on the layout that this release builds (run r12), recorded in ``runs/signoff.csv``, and its release run (``--release``) passes too. ``che_top`` is not signed off. Its whole run gives SIGNOFF OPEN, every check passing but the static IR drop, which stands in ``signoff/pending`` (see below), and so it has no release run. The release goes on from the top's best routed layout, the one this release builds. Every own check passes on both layouts: flat timing across the hierarchy in both modes at SS and FF, the scan shift through all 72 chains, the four-state reset check and the bench's reset runs on the routed netlists, the slack spread, register fanout, SLVT share and floorplan checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``che_tile``
     - ``che_top``
   * - setup at SS, hold at FF
     - +43.1 ps, +16.0 ps
     - +14.0 ps, +6.5 ps
   * - port registers from the mean clock arrival
     - 5.5 ps
     - 16.4 ps
   * - static IR drop
     - 0.22%
     - 1.555%, against 1.5%
   * - DRC beyond a stock block's
     - 0
     - 0
   * - power in the sustained workload, typical corner
     - 8.15 mW
     - 173.8 mW, tiles included

Pending
-------

What the release leaves to later work is listed in the README. The main items are these:

- The top's static IR drop is 1.555% on VDD and 1.535% on VSS, at the tiles between the bump rows, against its 1.5% share. M9 straps of 5.4 um met it but broke the deck's greatest width of M9, and the grid generator could not draw two narrower straps under each bump. A grid drawn by a script of its own is the next step. The SoC's own feed may differ from the bump map assumed here, and the figure holds only for that map.

- The top's clock insertion is 524 ps at SS, where about 100 ps less was sought. Run r10 shows the trials and what sets the floor of the present structure, and its OCV is paid for with about 4,900 hold buffers on the stream inputs.
- The SRAMs are the kit's fakeram abstracts, with a typical view only and no layout. Every path into or out of an SRAM, and the SRAMs' power, is an estimate, and the GDS holds empty SRAM cells that a real memory must replace.
- Four mutants survive at the top and three at the tile, all in reset terms of clock-gate enables but one (``access_served`` of the coefficient store), and no test for them was added.
