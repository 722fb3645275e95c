r15 release 1.2: a test for the rounding tie, the survivors traced, both levels judged again
============================================================================================

This run changes no design file, constraint or layout script. The bench gains one test, the interface document states that ``est_data`` is undefined inside a compute reset, and the mutants that still survive are traced at the ports of scratch copies. Both levels are then judged on commit 3ade1a5 in one clean checkout: ``make signoff`` with 4 threads, and beside it the release run (``--release``) of the tile on 4 threads and of the top on 5, into folders of their own in the same build.

The rounding tie
----------------

Mutant 28 of the top's seed 3 draw inverts one group propagate term (bits 13 and 12 of the carry-save rows) in the prefix tree that finds the sign of the filter's integer part in tile 5. The sign matters only on a tie of the fraction, and a SAT search on a combinational copy of the filter found that the mutated sign differs only where bits 14 to 29 all propagate, bits 13 and 12 generate nothing and bits 11 and 10 carry out. From the ports this happens only for sums at the ties -11.5, -7.5, -3.5 and +0.5, and only when two or more taps with non-zero products feed both halves of the tree. A single tap, which every earlier tie test used, never reaches it.

``cancel_ties`` loads +1 and -1 (in 1/1024) on taps 0 and 4 of every variant and sends samples near multiples of 1024 with subcarriers 0 to 3 of each sweep 512 above subcarriers 4 to 7, so that estimates 0 to 5 of every sweep are ties at +0.5 that must round to 1. The model already checks every estimate. A scratch build of the bench against the draw's mutated netlist passes without a mutant and fails with mutant 28 on 24 estimates of tile 5, with and without the rest of its run (``min_bursts+reset_pulses+near_ties+cancel_ties+access_times``).

Survivors traced
----------------

The reasons that r14 gave for the clock-gate and delay-line survivors came from reading the RTL. Here each survivor was simulated on scratch copies of the bench built against the mutated netlist of its draw, with every output port of ``che_top`` written each ``clk`` and ``hclk`` cycle, over 834 stimulus lists (compute resets of 1 to 14 cycles in mid-burst, just after a burst and long after one, pairs of resets on a 14 by 14 grid of lengths, gap cuts after 1 to 47 beats followed by idle, discarded beats, rejected headers or resets, cuts by ``ls_sop``, back-to-back bursts, power-up resets of 1 to 14 cycles from the all-ones start and from five random starts, and random inputs while idle). Traces with and without the mutant were compared line by line. The tile draws put a mutant in all sixteen tiles.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Port difference found
     - Where it shows
   * - top 104 (``che_fir.sv:123``, tile 2), top seed 3 90 (the same line, tile 6)
     - ``est_data`` of that tile
     - inside a second compute reset, and after it until the first estimate if it is shorter than 13 cycles
   * - top seed 3 100 (``che_fir.sv:44``, tile 13)
     - none
     -
   * - tile 100 (``che_round_sat.sv:24``), tile seed 3 102 (``che_tile.sv:99``)
     - ``est_data``, every lane
     - as for 104
   * - tile 92 (``che_delay_line.sv:40``)
     - ``est_data``, every lane
     - as for 104, and the estimates of a gap-cut burst whose windows reach beyond the cut when discarded beats follow the cut
   * - tile seed 3 94 (``che_delay_line.sv:50``)
     - ``est_data``, every lane
     - inside a reset of 12 cycles or more that follows an earlier reset, and after one of exactly 12 until the first estimate
   * - tile seed 3 105 (``che_delay_line.sv:50``)
     - ``est_data``, four lanes
     - only from a random power-up state, inside the power-up reset and after it until the first estimate

No other port differed in any run, and every difference lies in cycles whose ``est_data`` the interface document leaves undefined. So the reason r14 gave for the clock-gate enables, that no consumer reads the extra loads, is wrong: a stage's extra loads are read by the next stage at the edges of a later compute reset, through that stage's own reset term, and reach ``est_data`` inside that reset. Top seed 3 100 is the exception, because the coefficient register's extra loads reach the window only at a reset, with the word the unmutated register holds or against a zero sample. The delay-line mutants also reload ``select`` while idle, and 92 takes discarded beats into position 0.

The document had said that ``est_data`` keeps the last estimate in every cycle with ``est_valid`` low, which the unmutated design does not do inside a reset: its filter and rounding stages load at every edge of a reset. The Estimates section now says that ``est_data`` is undefined from the first edge at which ``rst_n`` is low until the first estimate after the release, apart from the 0 that follows a reset of 13 cycles or more, and why. The bench already left those cycles unjudged. These survivors stay, with the reasons above. The traces are simulation, not proof, and they cover only ``clk`` at 1 ns and ``hclk`` at 2.0 ns with one phase, ``scan_en`` low, coefficient sets SHARP and RANDOM and full-scale random data.

Found on the way
----------------

- Two groups of the scratch lists failed on the unmutated design as well, and are outside the project's bench. A compute reset 16 to 24 cycles after a burst's last beat left that burst's row unwritten, as the document allows for an update in progress, while the model expected the updated row. Power-up resets of one or two edges gave rows that the model did not predict. Neither was traced further. The bench places no reset in those windows.

Catch rates
-----------

Percent of all mutants and of those in control logic, as the check prints them, on the bench of release 1.1 (commit 2e8bd90, from r14), on r14's bench (commit 87f72d9) and on this run's (commit 3ade1a5). The check asks for 26 of 30 (86.7%) and 14 of 20 (70%). This run's default draws come from the sign-off runs of ``make signoff``; the draws of seeds 2 and 3 were run alone in the working build (``--only mutants --seed 2`` or ``3``, 4 threads each, 4 to 13 minutes a draw) with this commit's design files.

.. list-table::
   :header-rows: 1

   * - Draw
     - 1.1, all
     - 1.1, control
     - r14, all
     - r14, control
     - r15, all
     - r15, control
     - Survivors in r15
   * - top, default
     - 96.7
     - 85
     - 100
     - 95
     - 100
     - 95
     - 104 (``che_fir.sv:123``)
   * - top, seed 2
     - 96.7
     - 90
     - 96.7
     - 90
     - 96.7
     - 90
     - 13 (a gate's test pin), 98 (``che_delay_line.sv:50``), 100 (``che_hdr_seq.sv:237``)
   * - top, seed 3
     - 93.3
     - 75
     - 96.7
     - 85
     - 100
     - 85
     - 90 (``che_fir.sv:123``), 100 (``che_fir.sv:44``), 108 (``che_cov_update.sv:95``)
   * - tile, default
     - 96.7
     - 80
     - 100
     - 90
     - 100
     - 90
     - 92 (``che_delay_line.sv:40``), 100 (``che_round_sat.sv:24``)
   * - tile, seed 2
     - 93.3
     - 65 (fails)
     - 96.7
     - 90
     - 96.7
     - 90
     - 11 (``che_delay_line.sv:134``), 100 (``che_fir.sv:72``), 102 (``che_tile_stats.sv:377``)
   * - tile, seed 3
     - 100
     - 80
     - 100
     - 85
     - 100
     - 85
     - 94 and 105 (``che_delay_line.sv:50``), 102 (``che_tile.sv:99``)

The only change from r14 is mutant 28 of the top's seed 3 draw, which ``cancel_ties`` catches. Every other survivor is one that r14 listed; the reasons for those not traced above stay as r14 gives them (top seed 2 98 and 100, top seed 3 108, tile seed 2 11, 100 and 102). Top seed 2 13, a clock gate's test pin inverted so that the gate stays open, was not traced. r14 gave it the clock-gate reason that the traces above found wrong, so it stays listed with no settled reason: by the mechanism traced for the other gates its extra loads would reach ``est_data`` only inside a later compute reset, but that was not checked.

Sign-off
--------

A clean clone of commit 3ade1a5 ran ``make signoff`` with ``THREADS=4``. Beside it, the tile's release run started once the tile's GDS was written (4 threads, into ``build/signoff/che_tile_release``), and the top's once the top's picture was drawn and the tile's sign-off run had passed on the same GDS (5 threads, into ``build/signoff/che_top_release``). Every recorded figure equals that of ``runs/signoff.csv``, so nothing was recorded again.

.. code-block:: text

   make signoff, clean checkout, tile (started 06:21):
   PASS  mutants      2 of 2 items passed, 1247 s   (100% of all, 90% of control; survivors 92, 100)
   SIGNOFF PASS che_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   make signoff, clean checkout, top:
   PASS  mutants      2 of 2 items passed, 2860 s   (100% of all, 95% of control; survivor 104)
   PASS  drc          3 of 3 items passed, 3424 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   make signoff: rc 0, 84 minutes (06:20 to 07:44) with the release runs and CI beside it
   release run, tile (4 threads, 21 minutes):
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS che_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release run, top (5 threads, 46 minutes):
   PASS  mutants      2 of 2 items passed, 2237 s   (100% of all, 95% of control; survivor 104; 27 set aside by rule)
   PASS  drc          3 of 3 items passed, 2736 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=19006 ... power_mw=173.58 period_ns=1 setup_slack_ns=0.009543 hold_slack_ns=0.009924 ...
   SIGNOFF PASS che_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's mutants check set mutant 27 of its default draw aside by its own rule, as a change that shows only in scan mode, and drew another in its place. The bench's runs took 21.8 s of simulation together in the tile's sign-off run and 19.7 s in its release run, against the 40 s that the command asks.

Own checks
----------

All pass in the clean checkout's ``make signoff``, with the figures of r14:

- flat timing of the tile: func SS setup +39.4 ps, hold +48.7 ps; func FF hold +14.3 ps. Of the top: func SS setup +9.3 ps, hold +30.2 ps; func FF hold +10.2 ps; shift SS setup +366.7 ps, shift FF hold +10.2 ps.
- scan shift through the tile's 4 chains (771 to 773 flops) and the top's 72 (104 to 822 flops).
- the reset check on the routed netlists, with its transfers after each reset, and the bench's runs that apply a reset (1, 2, 4 and 6) on the routed netlists in four states.
- slack spread 56.1 ps against 100 ps on the routed tile with its extracted wires, the figure of release 1.2 (56.7 ps had been given until r14); register fanout (282 broadcast registers of the tile and 342 of the top at 24 sinks at most), SLVT share and floorplan on the routed layouts.

CI
--

A clean clone of commit 3ade1a5 with an empty HOME ran ``.ci/run`` in 10.6 minutes (633 s) and passed its 25 steps, beside the top's two sign-off runs above (9 threads). Its longest step, the top's function checks with the mutants on 8 threads, took 631 s.
