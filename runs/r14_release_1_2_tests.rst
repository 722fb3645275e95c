r14 bench tests for the surviving mutants, and release 1.2
==========================================================

This run changes no design file, constraint or layout script, and it does not cut release 1.2: the top's release run failed on its build's bookkeeping (see Sign-off). The bench, the reference model, the four-state reset check and the interface document change, and both levels are judged again: ``make signoff`` in a clean checkout on 4 threads, and beside it the release runs (``--release``) in the working build, on 3 threads for the tile and 4 for the top. The clean checkout rebuilt the layouts of r12 (tile) and r13 (top): DEF and netlists byte for byte, and GDS equal apart from the dates in their library and structure records.

Surviving mutants
-----------------

The mutants check left seven survivors on its default draw after r13: at the top ``che_tile.sv:99``, ``che_cov_update.sv:231``, ``che_fir.sv:123`` (the reset term of a clock-gate enable stuck) and ``che_coef_store.sv:65`` (``access_served`` inverted); at the tile ``che_tile.sv:99``, ``che_delay_line.sv:40``, ``che_delay_line.sv:122`` (twice) and ``che_round_sat.sv:24``. The tile's draw of seed 2 failed the control bar (13 of 20). An output counts in every cycle, so where the RTL gives an output a fixed behaviour that the interface document left free, the document now states the behaviour that a user relies on and the bench checks it.

.. list-table::
   :header-rows: 1

   * - Test or rule
     - Interface document
     - Catches
     - Seen failing on
   * - ``est_data`` after a compute reset, checked by the output monitor in every such cycle; ``reset_pulses`` cuts bursts with ``rst_n`` pulses of 13 and of one cycle
     - Estimates: after ``rst_n`` held low for at least 13 cycles, ``est_data`` is 0 from the second cycle after the release until the first estimate
     - top 17 (``che_tile.sv:99``), top seed 3 106, tile 7 (``che_tile.sv:99``), tile 99 and 108 (``che_delay_line.sv:122``)
     - the mutants in the sign-off runs; a 12-cycle pulse leaves ``est_data`` nonzero on the unchanged RTL, which sets the 13
   * - ``threshold_writes``: ``SNR_THRESHOLD[0]`` and ``DS_THRESHOLD[14]`` written back to back across an update, the start moved two cycles a burst, and the row must hold the set of one register state
     - Register map: the update takes all 22 thresholds in one cycle when its selection starts
     - top 96 (``che_cov_update.sv:231``)
     - the mutant in the sign-off run, and a scratch copy at two or three of eight offsets
   * - the response bound of every transfer in quiet periods, at every ``hclk``; ``access_times`` probes coefficient reads and writes after idle gaps of 0 to 11 ``hclk`` cycles
     - AHB-Lite port: with the memories free, a transfer ends no later than 5 ``hclk`` plus 6 ``clk`` cycles after its address phase, and 6 ``hclk`` plus 9 ``clk`` cycles after the previous transfer ended (the former bound was 40 ``hclk`` cycles)
     - top 99 (``che_coef_store.sv:65``) at ``hclk`` of 1.7 and 3.1 ns
     - the mutant in the sign-off run (11 accesses over the bound at 3.1 ns)
   * - ``reset_writes``: a ``DS_THRESHOLD[1]`` write met by a one-cycle ``rst_n`` pulse at ten delays, read back as 0
     - Resets: the registers return to their reset values
     - top seed 3 95 (``che_cfg.sv:198``)
     - the mutant, and a scratch copy at one of the ten delays
   * - ``near_ties``: four bursts whose sums the model predicts, with thresholds set just past their ties
     - unchanged
     - top seed 3 14 (``che_set_select.sv:68``)
     - the mutant, and the test alone at seeds 1 to 5
   * - the model takes a row read after its port's last beat as the updated row
     - unchanged (Where requests meet)
     - none of the draws
     - a scratch copy whose statistics store lets bus accesses through during the update fails ``ahb_traffic``

At an ``hclk`` of 2.0 ns the bound cannot tell mutant 99 from the RTL. An isolated access takes 14 ns on the RTL and 16 ns with the late grant, which equals the bound, at every phase tried (0.05, 0.3, 0.5, 0.75 and 1.15 ns). The bound is the worst case over the phases of two asynchronous clocks and cannot be tighter.

Catch rates
-----------

Percent of all mutants and of those in control logic, as the check prints them, on the bench before this run (commit 2e8bd90) and after it. The check asks for 26 of 30 (86.7%) and 14 of 20 (70%).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
   * - top, default
     - 96.7
     - 85
     - 100
     - 95
   * - top, seed 2
     - 96.7
     - 90
     - 96.7
     - 90
   * - top, seed 3
     - 93.3
     - 75
     - 96.7
     - 85
   * - tile, default
     - 96.7
     - 80
     - 100
     - 90
   * - tile, seed 2
     - 93.3
     - 65 (fails)
     - 96.7
     - 90
   * - tile, seed 3
     - 100
     - 80
     - 100
     - 85

Survivors after this run, each with the reason a short test does not reach it:

- Clock-gate enables stuck on (top 104 and seed 3 90 at ``che_fir.sv:123``, seed 3 100 at ``che_fir.sv:44``, seed 2 13 at a gate's test pin; tile 100 at ``che_round_sat.sv:24``, seed 3 102 at ``che_tile.sv:99``). Every consumer of such a stage is clocked only at the edge after the stage loaded a valid beat, and a reset clocks every stage, so the extra loads are never read. A scratch copy with 104 in all tiles gave port traces equal to the RTL's, cycle for cycle, over every run. (Added after r15: this reason is wrong. Traces at every port in r15 show the extra loads reaching ``est_data`` inside a later compute reset, in cycles that the interface document leaves undefined; see the r15 record.)
- The delay line's position gates (tile 92 at ``che_delay_line.sv:40``, seed 3 94 and 105 at ``:50``). These change only estimates whose windows reach beyond a gap cut, which the interface document leaves undefined because the receiver discards a cut burst.
- Registers that a reset no longer clocks but that are always loaded again before use (top seed 2 98, tile seed 2 102).
- The sequencer's pipeline gate always on (top seed 2 100): only empty stages reload, and their values are taken with a valid flag.
- A variant compare bit stuck (tile seed 2 11): it differs only for variant 5, which the stream never carries.
- A stray valid flag in the filter after a one-cycle reset (tile seed 2 100): the statistics restart at the next burst, and the top takes no estimate without its own valid.
- The update engine's idle flag stuck at 1 (top seed 3 108): an update finishes about 31 cycles after it takes its statistics, and statistics come at least 48 cycles apart.
- The sign of the rounding tie in one tile's filter (top seed 3 28, ``che_fir.sv:394``): not reached, and no reason was found. Ties next to zero and 64 bursts over 16 tap patterns left a scratch copy passing.

The bench's listed weaknesses
-----------------------------

- ``STATUS``: the interface document (Protocol errors) gives the edge at which an error sets its flag (``t + 2``) and the ``clk`` edge at which a ``STATUS`` write acts, states that a new error in the clearing cycle keeps its flag set and takes ``STATUS.port``, and that a 0 leaves a flag unchanged. ``status_clear`` places an ``nsc`` error one edge before, at and one edge after a clear, with a ``gap`` flag set throughout. It failed on scratch copies in which the clear wins, acts one edge late, or the flags are set one edge late.
- The error window after ``rst_n``: the interface document (Resets) gives the window to the ``hclk`` edge, at the second ``hclk`` edge after ``clk`` edge ``r + 4``. ``rst_n_release`` releases ``rst_n`` four times and places one access at the last address phase inside the window (ERROR) and one at the first after it (OKAY). The short ``release_window`` runs the same at ``hclk`` 2.0 ns with phases 0.45 and 0.55 ns and at 1.7 and 3.1 ns. Every run failed on a scratch copy with one more synchronizer stage on ``armed``.
- ``check-reset-netlist`` reads ``WEIGHT`` and ``STATUS`` and writes and reads back a whole coefficient word after power-up, and again after ``hresetn`` alone and ``rst_n`` alone. ``make test-own-checks`` runs it on the top's netlist with the D input of ``u_ahb_port.fabric_rst_n`` left open, where it fails with ``FAIL transfer after``; the register reads alone passed there, as did the former check.

The scratch copies were made outside the repository and are not kept.

Slack spread
------------

The slack-spread check prints 56.1 ps on the routed tile in this release's clean checkout (``make signoff``), and printed the same on a rebuild of the working build at the start of this run. The README had given 56.7 ps since r12. Where that reading came from was not traced: the layout that the committed flow builds gives 56.1 ps.

Own checks
----------

All pass in the clean checkout's ``make signoff``, with the figures of r12 and r13:

- flat timing of the tile: func SS setup +39.4 ps, hold +48.7 ps; func FF hold +14.3 ps. Of the top: func SS setup +9.3 ps, hold +30.2 ps; func FF hold +10.2 ps; shift SS setup +366.7 ps.
- scan shift through the tile's 4 chains and the top's 72.
- the reset check on the routed netlists, now with its transfers after each reset, and the bench's runs that apply a reset (1, 2, 4 and 6, now including ``reset_pulses`` and ``reset_writes``) on the routed netlists in four states.
- slack spread 56.1 ps, register fanout, SLVT share and floorplan on the routed layouts.

Sign-off
--------

.. code-block:: text

   make signoff, clean checkout, tile:
   SIGNOFF PASS che_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed   (100% of all, 90% of control)
   release run, tile (3 threads, 73 minutes):
   PASS  record       19 of 19 items passed
   SIGNOFF PASS che_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   release run, top (4 threads, 140 minutes):
   PASS  mutants      2 of 2 items passed, 6392 s   (100% of all, 95% of control; survivor 104)
   PASS  drc          3 of 3 items passed, 8397 s
   FAIL  levels       fail che_tile: no run of its own has judged this GDS
   FAIL  record       fail power_mw: 43.212, recorded as 173.58 (within 3.47)
   SIGNOFF FAIL che_top (not signed off): 28 passed; failed: levels, record

The top's release run read the tile run that the working build held from r12. The tile's GDS had been written again at the start of this run, equal to r12's apart from the dates in its records, so ``levels`` found no tile run on this GDS and the tiles' power (130.4 mW) was left out of the top's. Every other recorded figure held. The run has to be made again after a tile run on the same build, as ``make signoff`` orders them.

``make signoff``'s sign-off run of the top had passed 25 checks with none failed (lock to ``rtl`` and ``gatesim``, ``ir`` included) when this work landed, with DRC at 61 of its 247 windows and the mutants, ``levels`` and ``record`` still to run; it ended there.

Not run in this record: a CI run on a quiet machine. CI passed in a clean clone with an empty HOME in 25.6 minutes at commit 87f72d9, beside ``make signoff`` and both release runs.
