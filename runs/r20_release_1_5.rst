r20 release 1.5: Functional ECO 2 signed off
============================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in a clean checkout of commit aca80e9 with an empty build folder. It built the tile and the top of release 1.3 from their sources, the database of Functional ECO 1 on the top, and Functional ECO 2 on that, then judged the tile and ECO 2 with the sign-off command and the own checks. It took 78 minutes. The final DEFs of both ECOs are byte for byte those of the working build on which the ECO stage was written. The recorded figures are committed in 6bf3dae. The clone was then moved to 6bf3dae, the own checks of the ECO were run again there, and the release runs and ``make handoff`` ran on the same build.

Cause and fix
-------------

The AHB port dropped a request and ended its transfer with ERROR as soon as it saw ``armed`` low, while a compute side that had left a short reset could take the request, carry it out and send an acknowledge that completed the next transfer. The port now never drops a request, the compute side answers every request and refuses those that reach it while it is not serving, and ``armed`` is held by a handshake with the port's new ``fence`` register, so the port sees every reset. The statistics reduction counted beats that the tiles sent in the two edges before their own reset, and now waits for the last edge of the tiles' reset (specification, Functional ECO 2).

The ECO stage added 5 registers and 47 gates, with no delay cell, and removed or moved no start cell. A first trial of the beat mask on the tiles' joined valid net lost 152 ps of setup on a path with about 7 ps of slack, and the mask went onto the reset input of the gate that gathers the valid lines (design review, E6).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS che_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 106 s
   PASS  equiv        6 of 6 items passed, 369 s
   PASS  mutants      2 of 2 items passed, 3074 s
           note: survivor 106 (control): build/eco2/src/rtl/che_fir.sv:123: g_tile[2].u_tile.u_fir.reset stuck at 1 in 'feed_valid || reset', in the logic of g_tile[2].u_tile.u_fir.product_stage[2].u_product_gate.enable
   SIGNOFF PASS che_top_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record

.. code-block:: text

   release runs on commit 6bf3dae, same build, side by side, with make handoff and a CI run beside them:
   SIGNOFF PASS che_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults      (19 min)
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS che_top_eco2: 31 passed; not applicable: antenna, rebuilt, faults                          (55 min)

``make handoff`` on the same build made every view from the ECO 2 database and read each back; the top's models agree with its routed port timing within 1.9 ps (``scan_out[70]`` in shift at SS). A CI run in a clean clone of 6bf3dae with an empty HOME passed in 18.4 minutes beside the release runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r19)
     - Release 1.5 (r20)
   * - setup at SS in func, sign-off and flat
     - +37.9 ps, +37.9 ps
     - +40.0 ps, +35.4 ps
   * - hold at FF in both modes, sign-off and flat
     - +9.48 ps, +9.3 ps
     - +9.58 ps, +9.4 ps
   * - shift setup at SS, sign-off
     - +461.0 ps
     - +462.8 ps
   * - clock insertion at SS, mean at the top's registers
     - 417.2 ps
     - 417.2 ps
   * - port-register skew, worst mode and corner
     - 18.9 ps
     - 19.0 ps
   * - cells added, removed, moved, resized (against release 1.4)
     -
     - 52, 0, 0, 0 (goals 80, 0, 0)
   * - nets routed again
     -
     - 105 (goal 150)
   * - power in the workload, typical corner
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
   * - mutants caught, all and control logic (default draw)
     - 100%, 95%
     - 100%, 95%

The flow's own timing of the final layout gives the same worst setup at SS, +36.5 ps, for both ECOs. The flat check's worst path is ``ls_valid`` to ``ls_valid_q``, as in r19, and its port budgets count from the register that the top's own timing takes near the mean clock arrival, now ``g_tile[13].feed_data[29]`` where r19 took ``g_tile[13].lane_data[5]``, after five registers joined the tree's sinks. The input's external delay starts 450.3 ps after the clock edge, and the flat slack fell by 2.5 ps; the two registers' arrivals were not compared. The sign-off figure rose by 2.1 ps, and its worst path was not read. Both stay above the +30 ps that the release's margin asks.

Own checks
----------

On the ECO database at commit 021b3c7, on the same build (``make own-checks-eco2 checks-routed-eco2 simulate-eco2 reset-check-eco2 test-taps-eco2 test-own-checks-eco2``), every check passed:

- flat timing in both modes at SS and FF (figures above; shift hold +9.4 ps at FF);
- scan shift through all 72 chains of the top (105 to 824 flops), traced on the ECO's own DEF, and the tile's four;
- the netlist reset check;
- the bench's reset runs 1, 2, 3, 4, 6 and 11 on the routed netlist in four states, among them the power-up resets of two and one edges that hung on release 1.4;
- the floorplan, fanout and SLVT checks on the routed ECO and tile;
- the patched bench's twelve runs, the reset check and the tile tap-count bench on the RTL;
- the bad cases: on the routed netlist of release 1.4 the statistics run fails with ``credit of port 40 at edge 13371, expected W = t' + 55 = 13372`` and the bus run with ``write of CONTROL = 1 ... ended ERROR, yet ls_ready rose``.

The ``make signoff`` of commit aca80e9 failed one own check: three chains did not shift, because the check read the chains of the stitched top of release 1.3, which lack the five new registers. Commit c037b3a traces the chains on the ECO's DEF, and the check passes.

Bench at a slow ``hclk``
------------------------

Runs outside the list, on the RTL, at an ``hclk`` of 7 and 10 ns, showed two things. The compute side holds ``armed`` high until the port has answered the release of the reset before, so a reset that comes soon after a release is seen later than ``E1 + 3`` gave. The interface document now gives that term and the case of a reset that takes over from the one before it, and the bench checks both; the test ``close_resets`` sweeps the second reset from ``R - 6`` to four cycles after the first release edge at ``hclk`` 2.0, 3.1, 4.1, 8.5 and 10 ns. Power-up resets of one and two edges keep unknown values in four states at 7 and 10 ns, because the compute domain leaves reset before the port has answered; the integration notes give the hold time for such simulations. Run 5 of the list now runs at 10 ns.

Mutants of the other draws
--------------------------

After the release runs, the draws of seeds 2 and 3 were run on the ECO 2 configuration on the same build (``--only coverage,mutants --seed N``, 16 minutes each on 4 threads, side by side):

.. list-table::
   :header-rows: 1

   * - Draw
     - All mutants
     - Control logic
     - Survivors
   * - default (release run)
     - 30 of 30
     - 19 of 20
     - 106 (``che_fir.sv:123``)
   * - seed 2, bench of commit 1413131
     - 28 of 30
     - 18 of 20
     - 13, 14, 97, 100
   * - seed 2, bench of commit 98e338a
     - 29 of 30
     - 18 of 20
     - 14, 97, 100
   * - seed 3, bench of commit 1413131
     - 30 of 30
     - 17 of 20
     - 90, 101, 108

Seed 2's mutant 13 held the write enable of coefficient bank 1 on through a reset (``che_coef_store.sv:57``, ``rst_n`` stuck at 1). The last-word sweep of ``refused_writes`` wrote only variant 4, which is bank 2. Commit 98e338a aims a last word of every variant and of a statistics row at the edges around the reset's first edge; copies of the RTL without the hold-off in any one bank or in the statistics memory each fail it, and the draw run again catches mutant 13. The other survivors are of the kinds traced on ECO 1 in r19 (clock-gate enables and the test pin, the delay line's position gate, ``che_hdr_seq.sv:237``, ``che_fir.sv:44`` and ``che_round_sat.sv:37``) and were not traced again. ``make signoff``'s function checks were run again on commit 98e338a on the same build: lock, design, bench, coverage and mutants pass, with the default draw at 30 of 30 and 19 of 20 (survivor 106), coverage at 100% and 99.69%, and the twelve runs at 34.8 s of simulation.

Not run
-------

The bench's power-up runs at slow ``hclk`` were not run on the netlist. A second reset before the port has seen the first release is swept by ``close_resets`` on the RTL but rests on reasoning for the general case (design review, E3). The clock tree was not frozen, since the five registers join its leaf nets.
