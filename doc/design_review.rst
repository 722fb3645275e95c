Loment-CHE design review
========================

The plan was reviewed before design work against the requirements alone. Each finding below is a case worked through the plan that failed, with the fix that the plan and the specification took. The last column names the test or run that covers the fix. Bench runs are named by their plusargs. The checks that need a routed layout ran on the first full pass of both levels (runs r08 and r09) and again on the signed-off layouts (run r12 for the tile, r13 for the top).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - ``rst_n`` asserted alone during beats 1,000 to 1,009 of an 816-subcarrier burst: the burst is dropped and its credit never returns, so the upstream never sends that port again. An ``ls_sop`` in the first cycle after ``rst_n`` rises is ignored by the synchronized logic. A valid-only stream takes beats while its logic is in reset.
     - serious
     - Output ``ls_ready``, low while the compute domain is in reset. The upstream sends only while it is high, abandons the burst in flight when it falls and holds all 256 credits when it rises. Beats are discarded until an ``ls_sop``.
     - bench run ``test=reset_stream``
   * - R2
     - An AHB write whose address phase falls on the ``hclk`` edge that releases ``hresetn`` is lost, because a synchronizer holds the port in reset one more cycle while ``hreadyout`` is high and ``hresp`` OKAY.
     - serious
     - ``hresetn`` is used directly as a synchronous reset of the AHB port and timed like the other AHB inputs. Only the copy for the compute domain is synchronized.
     - bench run ``test=reset_ahb``
   * - R3
     - ``TAPS = 3``, ``n = 12``: a window of ``clamp(k-2, 0, n-5)`` estimates subcarrier 11 from samples 7 to 9 and shifts every middle estimate by one subcarrier.
     - serious
     - Window start ``clamp(k - floor(TAPS/2), 0, n - TAPS)`` and variant ``v = k - start``. The interface document states the four-tap centre.
     - tile parameter bench at ``TAPS`` 3, 4 and 5 against the model, in CI
   * - R4
     - The SRAMs have no write mask. A 32-bit AHB write to a 64-bit coefficient row or a 128-bit statistics row overwrites the rest of the row. A read-modify-write tears a tap, and in the statistics SRAM it can write an old set back after the update and its credit.
     - serious
     - 64-bit and 128-bit staging registers on the compute side, written to the SRAM in one cycle with the last word. A read latches the whole row. An access to a statistics row waits while that port's update is in flight.
     - bench run ``test=ahb_traffic``
   * - R5
     - The history bit of a port in the statistics SRAM has no reset. From an all-ones start the first burst of port 7 uses set 127 and averages from full scale. In four states an X set index reaches the coefficient SRAM address and the memory model writes X over the array.
     - serious
     - 256 history flops cleared by ``rst_n`` and read with the header. A port with no history, or a burst with ``ls_init``, takes the default set, and its update writes ``S' = X``.
     - bench run ``test=default_set``; four-state reset check on the RTL (``make reset-check``, run r05) and on the routed netlists (``make check-reset-netlist``, run r09); sign-off gate-level runs (r08, r09)
   * - R6
     - A delay line gated by the incoming valid stops shifting after a burst's last beat. One burst of ``nsc = 12`` followed by idle gives wrong estimates for beats 44 to 47. Back-to-back traffic hides it.
     - serious
     - Each delay line position is enabled by the valid of the position before it, so the line shifts four more cycles after the last beat.
     - bench run ``test=min_bursts``
   * - R7
     - A clock group gated by its valid gets no edge during reset, so ``est_sop`` stays X after reset.
     - minor
     - Each clock gate's enable is the group's valid or the domain's reset.
     - four-state reset check on the RTL (``make reset-check``, run r05) and on the routed netlists (``make check-reset-netlist``, run r09)
   * - R8
     - Full-scale input over an 816-subcarrier burst needs 31, 32, 32 and 33 bits for the four sums, plus the set, against a 128-bit row.
     - minor
     - Each field drops its two lowest bits, and the interface document states the scaling.
     - bench run ``test=full_scale``
   * - R9
     - Cutting the tile by function (two product stages, rounding alone, saturation alone) leaves about 370 ps of slack on the product and 600 ps on rounding at SS, a spread of about 230 ps against the 100 ps requirement.
     - serious
     - The stages from edge 8 are cut by delay: three carry-save product stages, the sum of five with the rounding row, the final add with the tie correction, and saturation.
     - slack-spread script on the placed tile (run r03)
   * - R10
     - Gating the input port register on ``ls_valid`` leaves the 350 ps after the 650 ps input delay to cover the gate's enable setup and the spread of the gated clock over 680 um, a slack of about -5 ps.
     - serious
     - The input port register is not gated. Gating starts at the lane feed with the registered valid.
     - placed timing of the ``ls_`` inputs at SS (run r04); routed top, sign-off slack of the ``ls_`` inputs at SS and FF (run r13)
   * - R11
     - The turned SRAMs' M4 supply stripes run north to south, parallel to the M5 straps, so an SRAM reaches the grid only where a strap happens to lie on a stripe.
     - serious
     - A macro grid of horizontal M6 straps over each SRAM, at least one VDD and one VSS strap, joined to the stripes and to M8. Since R17 the SRAMs stand upright, so their M4 stripes run east to west and the macro grid crosses them with M5 straps instead.
     - sign-off grid and IR checks on the routed top (run r13: 0.90% on VDD at the end-column SRAMs, 1.33% at worst, at tile 15)
   * - R12
     - Rows in the 8 um vertical channels are about 4 um long and get no tap cells, so a clock leaf buffer placed there fails the tap rule.
     - minor
     - Hard placement blockages over the vertical channels and the SRAM gaps. Tile clock pins are reached by an unbuffered M7 wire from leaf buffers in the channel between the rows.
     - ``signoff run --early`` tap rule on the placed top; floorplan check script; sign-off placement check on the routed top (run r13)
   * - R13
     - Each bit of a single tile coefficient register feeds 16 partial-product gates in each of the I and Q multipliers, 32 sinks against the limit of 24.
     - minor
     - One coefficient register copy for each multiplier.
     - fanout script on the placed tile (run r04)

Second reading
--------------

A second reading of the plan against the requirements found the cases below. Each was written as a directed test or a check and run on the design as it then stood, before any fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - At power-up ``ls_ready`` rises as soon as the compute domain leaves reset, before the coefficient rows and thresholds are loaded, so early bursts use undefined coefficients. A compute reset in mid-traffic returns the thresholds, weight and default set to their reset values while the stream resumes at once.
     - serious
     - ``CONTROL.enable``, set by software after loading and cleared only by the compute reset. ``ls_ready`` is low while it is 0.
     - bench run ``test=errors+ready_enable+nsc_cut`` (its ``ready_enable`` part fails on the design before the fix); four-state reset check (``make reset-check``)
   * - R15
     - The residual is taken as the estimate minus the input, so it depends on the set in use. A set close to a single centre tap passes noise unchanged, the residual stays near zero, and a port that turns noisy stays in its high-SNR set.
     - serious
     - The residual is taken against one fixed smoother of the input samples, ``2*x[k] - x[k-1] - x[k+1]``, with mirrored neighbours at the band edges. The interface document derives the SNR thresholds for it.
     - bench run ``test=random+snr_select+short_average +seed=1`` (its ``snr_select`` part fails before the fix)
   * - R16
     - The estimate port carries no sweep length, so the receiver cannot place an estimate before the burst ends, and a burst cut by a reset looks like a complete shorter one.
     - serious
     - Output ``est_nsc``, valid with every estimate beat. A burst with fewer than ``4 * est_nsc`` estimates was cut and is discarded.
     - ``est_nsc`` and a receiver that flags cut bursts in every bench run; ``nsc_cut`` in ``test=errors+ready_enable+nsc_cut`` (fails before the fix)
   * - R17
     - The SRAMs are turned 90 degrees to fit the south strip. In a FinFET process fins and gates have one direction on the die, so real SRAMs could not replace the abstracts in that orientation.
     - serious
     - The SRAMs stand upright (R0, R180, MX or MY only) in a column at the east end, and the die keeps its 3.5:1 ratio with the column included.
     - floorplan check script on the placed top (``make checks-top``), which fails its bad case with a turned SRAM, and on the routed top (``make checks-routed``, run r13); sign-off macros check (run r13)
   * - R18
     - The running average of a short burst loses the change: with ``n = 12``, ``w = 7`` and a stored residual of 40, a fourfold noise rise gives ``(160 - 40) >>> 7 = 0``. After a burst of 816 subcarriers the old sums outweigh new short bursts for hundreds of bursts.
     - serious
     - Each burst's sums are shifted up by the largest ``g`` with ``n * 2^g <= 816`` before the low bits are dropped, so every burst is at the scale of the longest one.
     - bench run ``test=random+snr_select+short_average +seed=1`` (its ``short_average`` part fails before the fix)
   * - R19
     - With four taps the edge estimate at ``k = 1`` would use the middle coefficients, and the plan's delay line positions for the middle window disagree with its formula.
     - held
     - None needed. The variant is ``v = k - s`` for every ``k``, so ``k = 1`` takes variant 1, and the middle window of four taps takes delay line positions 3 to 6.
     - tile parameter bench at ``TAPS = 4`` with impulse bursts (``make test-taps``), which passes before and after

Functional ECO 1
----------------

The plan's section on Functional ECO 1 (``est_data`` cleared by a compute reset) was reviewed in the same way, against the requirements, the plan and the built design's interface document, RTL and floorplan. The review worked the edges through the synchronizer, a one-edge power-up reset from the unknown state, back-to-back resets, scan shift, the kinds of the ``[frozen]`` table, equivalence, area and the reach of the reset net.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ``rst_n`` falls 10 ps before ``clk`` edge 1 and rises 10 ps after it. The synchronizer's first stage has no asynchronous clear and can settle at 1, so ``compute_rst_n`` never falls, ``est_data`` keeps its last estimate and the compute domain is not reset. If the fall alone meets edge 1, the clear comes one edge later. The plan had promised a reset of any length, one edge included.
     - moderate
     - The interface document states the minimum reset: ``rst_n`` low across at least two rising ``clk`` edges, or driven synchronously to ``clk``, where one edge is enough. The clearing edge is ``E3``, the third edge counting the first that samples the low, exact to within one edge for an asynchronous fall.
     - bench runs ``test=reset_stream+rst_n_release+reset_lengths`` (resets of one edge driven synchronously, two, twelve and thirteen cycles, in mid-burst and idle, ``est_data`` checked every cycle), ``test=short_powerup+...`` with one and two edges of power-up reset, in four states too (``make simulate-eco2``), which pass on the routed netlist of Functional ECO 2; four-state reset check (``make reset-check-eco1``), which fails on the netlist of release 1.3 (``make test-own-checks-eco1``)
   * - E2
     - 512 sinks at 24 each need 22 leaf buffers, and the 650 um run from the east column to the west end of the north strip needs 11 to 22 repeaters, against the plan's 25 buffers in all.
     - minor
     - The budget is 33 to 44 reset buffers, and the ECO's goal on the cells added allows for them.
     - run r18: 545 cells added (512 gates, 33 reset buffers), against the goal of 580 in ``signoff/che_top_eco1.toml``

Functional ECO 2
----------------

The plan's section on Functional ECO 2 (the AHB crossing and the statistics path around a short compute reset) was checked against the interface document, the patched RTL and the ECO database. The check worked a reset that cuts the ``armed`` handshake, a fabric reset during it, a one-edge power-up reset from the unknown state, the memory cycle at the reset's first edge and the timing of the tiles' valid lines.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E3
     - A second reset comes after the compute side has armed again but before the port has seen ``armed`` high. If ``armed`` fell at once and waited for ``fence`` to fall and rise, a port that never saw the short rise would keep ``fence`` high and both sides would wait for ever. If it armed again on the old ``fence``, the port could miss the second reset.
     - serious
     - ``armed`` and ``reset_seen`` have no reset. After a reset ``armed`` stays high until ``fence`` falls, so the port always sees the rise, and only then falls and waits for a new ``fence``. The domain serves no request while ``reset_seen`` is set.
     - bench test ``close_resets``: a second reset swept from ``R - 6`` of the first to four cycles after its release edge, ``Ha`` and the release edge checked exactly, in the list at ``hclk`` 3.1 ns and outside it at 2.0, 4.1, 8.5 and 10 ns (r20); the general case rests on the reasoning above
   * - E4
     - After a one-edge reset at power-up, the tile reset registers can hold a low from before the reset, so ``taking`` could be set one edge early and the reduction could take a beat from a tile that is not yet in reset.
     - moderate
     - ``taking`` is set only while the tiles' reset is low after the root of their reset tree has been released, which cannot come from before the reset.
     - bench run ``test=short_powerup+...`` with one edge of power-up reset, on the RTL and in four states on the routed netlist (``make own-checks-eco2``), with the rows read exactly
   * - E5
     - A bus write whose memory cycle falls at the reset's first edge writes its row, while the reset clears the request and the transfer is refused with ERROR.
     - moderate
     - The write enables of the memories are held off for bus writes from the first edge of the reset. A memory cycle one edge earlier is acknowledged as done at that edge.
     - bench test ``refused_writes``, whose sweep of last words aimed at the reset's first edge fails on copies of the RTL without the hold-off in any one coefficient bank or in the statistics memory
   * - E6
     - A mask on the tiles' joined valid lines lengthens a path from the tiles that has about 7 ps of slack; the first ECO trial placed it there and lost 152 ps.
     - moderate
     - The mask joins the compute reset on the reset input of the gate that gathers the valid lines, off the path from the tiles.
     - ECO stage log (``build/eco2/logs/1_gates.log``) and sign-off timing of run r20
