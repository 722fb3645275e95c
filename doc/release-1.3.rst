Loment-CHE release 1.3
======================

Release 1.3 is cut on commit e3521ce (run r17). It hands over ``che_top`` with the same RTL, bench, model and constraints as release 1.2: sixteen hardened ``che_tile`` and four SRAMs in ASAP7, 640.224 x 182.79 um, at 1.0 GHz for ``clk`` and 500 MHz for ``hclk``. Only the layouts changed, to give the top setup margin at SS and to shorten its clock insertion. Release 1.2 is superseded.

Release 1.3 is superseded by release 1.4 (Loment-CHE release 1.4), Functional ECO 1 on its routed top, which clears ``est_data`` with the compute reset.

What changed since 1.2
----------------------

The layout scripts of both levels changed (runs r16 and r17):

- Every clock buffer of both levels is SLVT, and the clock gates are moved to SLVT before each tree is built. The tile's own tree takes 96 to 127 ps at SS, where it took 115 to 149 ps.
- At the top, the tiles' branch buffers are gone, the tree builder's leaves take up to 64 registers, and each of the two register taps is driven from the net above its node, one level nearer the trunk than the tiles' nodes. The balance of the tile pins against the top's registers steps by a ``BUFx2`` to within 5 ps.
- Hold is padded with the SLVT delay cells ``HB1xp67`` to ``HB4xp67``, whose delay grows least from FF to SS. Each hold pass tries the largest cell first on every path but those from input ports, which get the finer cells.
- The routed hold ECO puts one delay cell at a time before each register that misses the 10 ps margin on the extracted wires. The repair command that it replaces had padded 35 such ends with 1,037 buffers.
- ``make signoff`` passes ``SIGNOFF_ARGS`` to both sign-off runs, so that ``--record`` writes their figures.

The floorplan document (Clock) describes the network, and the integration notes give the new insertion delays, port-register skew and timing-model figures. ``make handoff`` rebuilds every view from the new layouts and reads each back.

Signed off
----------

In run r17, ``make signoff`` from a clean checkout of commit 08f93a1 on 4 threads gives SIGNOFF PASS for ``che_tile`` (27 checks) and ``che_top`` (29 checks) with every own check passing, and recorded the figures that commit e3521ce commits. The release runs (``--release``) of both levels pass on commit e3521ce on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - top setup at SS, sign-off and flat
     - +9.5 ps, +9.3 ps
     - +38.0 ps, +39.7 ps
   * - top hold at FF, sign-off and flat
     - +9.9 ps, +10.2 ps
     - +9.5 ps, +9.3 ps
   * - top clock insertion at SS, the top's registers
     - 516.7 ps
     - 417.2 ps
   * - the tiles' registers at SS, through their own trees
     - not taken
     - 422.7 ps
   * - top hold buffers, tile hold buffers
     - 5,371, 1,057
     - 2,081, 899
   * - top port-register skew, worst mode and corner
     - 19.9 ps
     - 18.9 ps
   * - tile setup at SS, hold at FF
     - +43.1 ps, +16.0 ps
     - +50.9 ps, +13.5 ps
   * - tile slack spread
     - 56.1 ps
     - 48.8 ps
   * - power in the sustained workload, typical corner, and the clock network's share
     - 173.58 mW, 3.46 mW at the top and 1.68 mW in each tile
     - 172.27 mW, 3.91 mW at the top and 1.66 mW in each tile
   * - top standard-cell area
     - 5,525.6 um2
     - 5,179.1 um2
   * - static IR drop, tile and top (VDD, VSS)
     - 0.22%; 1.33%, 1.25%
     - 0.24%; 1.32%, 1.24%
   * - SLVT share, tile and top
     - 0.1%, 2.5%
     - 0.9%, 8.6%

Left to later work
------------------

The README lists every weakness. The insertion meets its 420 ps by 2.8 ps, set by the depth of the tree builder's register trees, and the stream inputs remain the top's worst setup paths. The tree builder sizes most of the top's clock gates back to LVT and RVT. Nothing in the placement keeps a synchronizer's two stages together: in one trial a new tile view let the placement's repair part the compute reset synchronizer, which the scan stitch caught. The weaknesses of release 1.2 that concern the bench and the mutants stay as they were.
