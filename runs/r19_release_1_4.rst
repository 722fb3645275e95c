r19 release 1.4: Functional ECO 1 signed off
============================================

``make signoff THREADS=4 SIGNOFF_ARGS=--record`` ran in a clean checkout of commit 02a14f9 with an empty build folder. It built the tile and the top of release 1.3 from their sources, applied the ECO's patches to a copy, synthesized it, ran the ECO stage on the routed top and judged the tile and the ECO with the sign-off command and the own checks. It took 98 minutes, with a CI run beside it for the first 18. The ECO's final DEF is byte for byte the one of r18. The recorded figures are committed in 95cd25f, on which the release runs of both configurations were then run on the same build.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS che_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 116 s
   PASS  drc          3 of 3 items passed, 3668 s
   SIGNOFF PASS che_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

   release runs on commit 95cd25f, same build:
   SIGNOFF PASS che_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS che_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

``make handoff`` on the same build made every view from the ECO database and read each back; the top's timing models agree with its routed port timing within 2.0 ps (``scan_out[70]`` in shift at SS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r17)
     - ECO (r19)
   * - setup at SS in func, sign-off and flat
     - +38.0 ps, +39.7 ps
     - +37.9 ps, +37.9 ps
   * - hold at FF in both modes, sign-off and flat
     - +9.5 ps, +9.3 ps
     - +9.48 ps, +9.3 ps
   * - shift setup at SS, sign-off
     - +461.1 ps
     - +461.0 ps
   * - clock insertion at SS, mean at the top's registers
     - 417.2 ps
     - 417.2 ps
   * - port-register skew, worst mode and corner
     - 18.9 ps
     - 18.9 ps
   * - cells added, removed, moved, resized
     -
     - 545, 0, 0, 0 (goals 580, 0, 0)
   * - nets routed again
     -
     - 1,059 (goal 1,180)
   * - power in the workload, typical corner
     - 172.27 mW
     - 172.38 mW
   * - clock, sequential and combinational power of the top's cells
     - 3.91, 5.50, 3.19 mW
     - 3.91, 5.50, 3.29 mW
   * - top standard-cell area
     - 5,179.1 um2
     - 5,228.7 um2
   * - static IR drop, VDD and VSS
     - 1.32%, 1.24%
     - 1.32%, 1.24%
   * - SLVT share of the top's cells
     - 8.6%
     - 8.4%
   * - reset path to the output port registers, setup at SS (flat)
     - +158.4 ps
     - +121.5 ps (1,706 sinks)
   * - coverage, lines and branches
     - 100%, 99.68%
     - 100%, 99.68%
   * - mutants caught, all and control logic
     - 100%, 95%
     - 100%, 95%

The flat setup figure lost 1.8 ps against r17 on every stream input path alike (``ls_valid`` to ``ls_valid_q`` at +37.9 ps for +39.7 ps, ``ls_data[10]`` at +41.6 ps for +43.3 ps). The ECO changed none of these paths. The port budgets count from the register that the top's own timing takes near the mean clock arrival, and after the re-extraction that is ``g_tile[13].lane_data[5]`` where it was ``u_set_select.rows[0][11]``, a later arrival by that amount. Sign-off, which picks its own reference, lost 0.1 ps. The power rose by 0.11 mW in the 512 gates and the reset branch, within the 1 mW of the specification. The tile's figures are those of r17.

Own checks
----------

On the ECO database, with the patched bench for the netlist runs (``make own-checks-eco1 checks-routed-eco1 simulate-eco1 reset-check-eco1 test-taps-eco1 test-own-checks-eco1``):

- flat timing passes in both modes at SS and FF (figures above; shift hold +9.3 ps at FF);
- scan shift passes through all 72 chains of the top (104 to 823 flops) and the tile's four;
- the netlist reset check passes, and its bad case, the netlist of release 1.3, fails with ``FAIL estimate outputs at edge E3 + 0: ... est_data 512 bits unknown``;
- the floorplan, port-register, fanout and SLVT checks pass on the routed ECO layout (north strip at 91.9% of its area in cells, 342 broadcast registers at 24 sinks or fewer, SLVT 8.4%);
- the patched bench passes all twelve runs in four states on the RTL, and so do the reset check and the tile tap-count bench;
- the bench's reset runs on the routed netlist pass for runs 1, 3 and 4. Runs 2 and 6 fail.

``make signoff`` at commit 02a14f9 left out the placement checks of the routed tile, which release 1.3 ran with ``checks-routed``. They were run on the same build after it (floorplan, slack spread 48.8 ps, broadcast fanout 20, SLVT 0.9%) and passed, and ``checks-routed-eco1`` now runs them too.

Runs 2 and 6 start with a power-up reset of two and one edges. On the routed netlist in four states both stop on the watchdog with ``ls_ready`` unknown from the release on:

.. code-block:: text

   [23000] FAIL cycle 23: ls_ready unknown after reset
   BENCH FAIL (watchdog)

The same runs pass on the RTL in four states and on the routed netlist in two states from three random starts and from all ones (sign-off gatesim). In diagnostic runs of run 6 on the same netlist, power-up resets of three and four edges stopped the same way and one of twelve edges passed. The first 40 ns of run 6 on the netlist were dumped and read (values of Q):

.. code-block:: text

   rst_n                    0 from 0 ns, 1 from 1 ns
   u_reset_sync.rst_n       0 from 1 ns, 1 from 2 ns         compute reset of one edge
   u_ahb_port.req           x until 8 ns, 0, x from 20 ns
   u_cfg.u_req_sync.stage   1 from 2 ns, x from 3 ns, 0 from 8 ns, x from 20 ns
   u_cfg.armed              0 from 2 ns, x from 5 ns, 1 from 10 ns
   u_cfg.decoding           0 from 2 ns, x from 6 ns, 0 from 10 ns, x from 22 ns
   u_cfg.enable             0 from 2 ns, x from 7 ns

The AHB port's ``req`` is cleared only once ``armed``, cleared by the compute reset, has crossed to ``hclk``, so it is unknown until 8 ns, while the compute domain has left reset at 2 ns. The synchronizer, ``armed`` and ``decoding`` take the unknown, ``CONTROL.enable`` keeps it, and it then runs round the request and acknowledge handshake. In two states the synchronizer's reset value of 1 makes ``armed`` wait for a real low of ``req``, and no access is taken, which the gatesim runs bear out. The RTL resolves the unknown because an unknown condition of an ``if`` takes its ``else``. The miss stands in ``signoff/pending`` under ``simulate-netlist``.

Mutants of the other draws
--------------------------

The draws of seeds 2 and 3 were run separately on the ECO configuration with the same patches (``--only coverage,mutants --seed N``, 16 minutes each on 4 threads):

.. list-table::
   :header-rows: 1

   * - Draw
     - All mutants
     - Control logic
     - Survivors
   * - default (in this run)
     - 30 of 30
     - 19 of 20
     - 104 (``che_fir.sv:123``)
   * - seed 2
     - 29 of 30
     - 18 of 20
     - 13, 98, 100
   * - seed 3
     - 30 of 30
     - 16 of 20
     - 90, 100, 106, 108

Seed 2's mutant 13 is the clock gate's test pin inverted, ``g_tile[15].u_tile.u_fir.product_stage[1].u_product_gate``. With ``scan_en`` low the gate then passes every edge, so the second multiplier stage and stage 1's control load every cycle. Run beside the unmutated design on the twelve runs and six more stimulus lists, with the mutant in all sixteen tiles and every port compared in every ``clk`` and ``hclk`` cycle, it changed nothing. The extra loads copy stage 0, which holds between valid beats, and reach the sum only in a later reset, when ``est_data`` is cleared from ``E3``. This reason rests on simulation and the structure, not on a proof, and the mutant has no test. The clock-gate and delay-line survivors of release 1.2 (104 and 90 at ``che_fir.sv:123``, 98 at ``che_delay_line.sv:50``) now change no port either, since the output registers' clear hides the window in which they differed. Seed 3's mutant 106 (``che_round_sat.sv:37``, the round stage's reset term stuck at 0) was caught in release 1.3, most likely through the 0 after a reset of 13 cycles, and now changes no port. The comparisons are in two states from zeros, at ``clk`` 1 ns and ``hclk`` 1.7, 2.0 and 3.1 ns, with ``scan_en`` low.

Not run
-------

The sign-off command was not run on ``che_top`` (release 1.3) in this run, since release 1.4 ships the ECO database. Every reset that the bench drives is synchronous to ``clk``, so the one-edge allowance for an asynchronous fall is not simulated. The DRC deck read 247 of the die's 1,235 windows, drawn by the run's seed.
