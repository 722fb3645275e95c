Loment-CHE release 1.5
======================

Release 1.5 is cut on commit 6bf3dae (run r20). It hands over ``che_top`` as Functional ECO 2 leaves it on the database of release 1.4: the same sixteen hardened ``che_tile``, four SRAMs, outline, pins and placement, with five registers and 47 gates added. The design that ships is the ECO 2 database (``build/eco2/6_final.*``), and ``make handoff`` makes every view from it. Release 1.4 is superseded.

For integration
---------------

Every AHB transfer now ends either with OKAY and its whole effect, a read returning the word of its own address, or with ERROR and no effect. In release 1.4 a transfer around a short compute reset could end with ERROR and still write its register or row, and a read could return the word of the transfer before it.

The port now learns of every compute reset that meets the minimum, at any ``hclk`` of 500 MHz or slower. From ``hclk`` edge ``Ha``, the second rising ``hclk`` edge after ``clk`` edge ``E1 + 3``, transfers end with ERROR until the port sees the release. The interface document (Resets, AHB accesses in a compute reset) gives the release edge with and without a transfer in flight, the later ``Ha`` of a reset that follows soon after another, and the reset that takes over from one before it. After a long reset the release edge is as in release 1.4, the second ``hclk`` edge after ``clk`` edge ``r + 4``.

A compute reset of one or two edges no longer leaves the statistics path out of step. The Short resets section and the power-up minimum of three edges are gone, and the minimum reset is two edges, or one driven synchronously to ``clk``, at power-up and after it.

The interface document also corrects or completes nine statements: the later of the two response bounds holds, and an ERROR can take one ``hclk`` cycle more; ``hclk`` is 500 MHz or slower; the credit bound holds for a stream without protocol errors, and each header that meets an update delays the credit by one edge; a header at the credit's edge ``W`` is rejected as ``busy``; the header fields and ``ls_sop`` are read with ``ls_valid``; each memory kind has its own read latch, emptied by either reset; and a row write that straddles a burst's last beat can land either side of its update. The specification gives the ports of ``che_tile``.

For a four-state simulation of the block, hold both resets at power-up until ``Ha`` of the power-up reset (integration notes, Reset and enable).

Nothing else at the ports changed. The timing models, abstract and constraints have the same pins and modes.

What changed since 1.4
----------------------

The sources of release 1.3 and the scripts of both releases are unchanged, so the build still makes their databases. The change is made as an ECO on the database of ECO 1 (specification, Functional ECO 2):

- ``eco/eco2`` holds the RTL, model and bench patches, which the build applies after those of ECO 1 to a copy under ``build/eco2/src``. The RTL patch changes the AHB port, the handshake in ``che_cfg``, the memories' write enables and ``che_reduce``. The model patch drops the out-of-step statistics. The bench patch adds ``refused_writes``, ``release_reads``, ``release_edge``, ``short_reset_stats`` and ``close_resets``, each of which fails on release 1.4, and plans its waits in ``hclk`` edges so that every test also runs at 7 and 10 ns.
- ``flow/eco/eco2_gates.tcl`` finds each cell by query, adds the five registers beside neighbours whose clock, scan enable and chain place they take, and rewires the changed registers' D inputs through new gates that keep the old logic as an input, so no start cell is removed. It legalizes with every start cell locked and routes the changed nets incrementally.
- ``signoff/che_top_eco2.toml`` is the ECO's sign-off configuration, with the top's locked limits, a ``[frozen]`` table on the ECO 1 database and goals on the cells and nets that the ECO may change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r19)
     - Release 1.5 (r20)
   * - cells added, removed, moved, resized (against the release before)
     - 545, 0, 0, 0
     - 52 (5 registers, 47 gates), 0, 0, 0
   * - nets routed again
     - 1,059
     - 105
   * - top setup at SS, sign-off and flat
     - +37.9 ps, +37.9 ps
     - +40.0 ps, +35.4 ps
   * - top hold at FF, sign-off and flat
     - +9.48 ps, +9.3 ps
     - +9.58 ps, +9.4 ps
   * - top clock insertion at SS, the top's registers
     - 417.2 ps
     - 417.2 ps
   * - top port-register skew, worst mode and corner
     - 18.9 ps
     - 19.0 ps
   * - power in the sustained workload, typical corner
     - 172.38 mW
     - 172.39 mW
   * - top standard-cell area
     - 5,228.7 um2
     - 5,234.7 um2
   * - static IR drop at the top
     - 1.32%
     - 1.32%
   * - coverage, lines and branches
     - 100%, 99.68%
     - 100%, 99.69%
   * - mutants caught, all and control logic (default draw; seeds 2 and 3)
     - 100%, 95%; 96.7% and 90%, 100% and 80%
     - 100%, 95%; 96.7% and 90%, 100% and 85%

Signed off
----------

In run r20, ``make signoff`` from a clean checkout of commit aca80e9 on 4 threads gives SIGNOFF PASS for ``che_tile`` (27 checks) and ``che_top_eco2`` (30 checks, ``frozen``, ``levels`` and the ECO's goals included), and recorded the figures that commit 6bf3dae commits. The release runs (``--release``) pass on commit 6bf3dae on the same build, the tile with 28 checks and the ECO with 31. ``make handoff`` rebuilt every view from the ECO 2 database and read each back, and the top's models agree with its routed port timing within 1.9 ps. ``signoff lock`` passes.

Every own check passes on the ECO 2 database, among them the bench's power-up runs of one and two edges on the routed netlist in four states, which hung on release 1.4. The scan shift check of that ``make signoff`` read the chains of the stitched top of release 1.3 and failed on the three chains that take the new registers; it now traces the chains on the ECO's own DEF (commit c037b3a) and passes on the same build. Commit 98e338a, after the cut, adds a sweep to the bench for a mutant that the draw of seed 2 left alive (run r20); the function checks and the own checks pass with it on the same build.

Left to later work
------------------

The README lists every weakness. The case of a second reset before the port has seen the first release rests on reasoning and the bench's ``close_resets`` sweep, not on a proof. Power-up resets shorter than ``Ha`` can keep unknown values in a four-state simulation at any ``hclk``. The weaknesses of release 1.4 that this release does not name stay as they were.
