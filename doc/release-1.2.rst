Loment-CHE release 1.2
======================

Release 1.2 is prepared and not yet cut: the top's release run has still to pass (see Signed off). It hands over the same ``che_top`` as release 1.1: sixteen hardened ``che_tile`` and four SRAMs in ASAP7, 640.224 x 182.79 um, at 1.0 GHz for ``clk`` and 500 MHz for ``hclk``, built from the frozen RTL. The RTL, the constraints and the layout scripts have not changed, and a clean checkout rebuilds the layouts of release 1.1 bit for bit.

What changed since 1.1
----------------------

Only the bench, the reference model, the four-state reset check and the interface document changed (run r14).

- The interface document states three behaviours that it had left free and that the RTL fixes: ``est_data`` reads 0 after a compute reset of at least 13 cycles until the first estimate (Estimates), a set selection takes all 22 thresholds in one cycle (Register map), and a transfer with the memories free ends within 5 ``hclk`` plus 6 ``clk`` cycles of its address phase (AHB-Lite port), where 40 ``hclk`` cycles were allowed before. The bench checks each in every cycle or transfer that it covers.
- It also gives the edge at which an error sets its ``STATUS`` flag and at which a ``STATUS`` write clears it, that a new error in the clearing cycle keeps its flag set, and the error window after ``rst_n`` to the ``hclk`` edge (Protocol errors, Resets).
- New tests: short ``rst_n`` pulses in mid-burst, threshold writes across an update and against a reset, thresholds next to their ties, coefficient accesses after idle gaps, a ``STATUS`` clear against an error one edge before, at and after it, and accesses at the last and first edge of the error window after ``rst_n`` at several clock phases.
- The four-state reset check makes AHB transfers after each reset, so a netlist whose registered ``hresetn`` stays unknown fails it.
- The mutants check catches 100% of all mutants and 95% of those in control logic at the top, 100% and 90% at the tile, on its default draw (96.7% and 85%, and 96.7% and 80%, in 1.1). On the draws of seeds 2 and 3 both levels pass, where the tile's seed 2 draw had failed the control bar with 65%.

Signed off
----------

In run r14 the tile's release run (``--release``) passes with 28 checks. The top's release run passed 28 checks and failed ``levels`` and ``record``, because the tile run of its build had judged an earlier GDS of the same layout, so the tiles' power was left out of the top's figure. ``make signoff`` from a clean checkout rebuilt both layouts equal to those of 1.1 (DEF and netlists byte for byte, GDS apart from its dates), gave SIGNOFF PASS for ``che_tile`` and passed every own check at both levels. Its sign-off run of ``che_top`` had passed 25 checks with none failed when this work landed, and did not finish. The release is cut once the top's release run passes after a tile run on the same build. The figures of ``runs/signoff.csv`` are those of r12 and r13, since no recorded figure moved. The slack spread of the tile's multiply, sum and round stages is 56.1 ps, against 100 ps.

The layout figures are those of release 1.1: setup +43.1 ps and hold +16.0 ps for the tile, +9.5 ps and +9.9 ps for the top, static IR drop 0.22% in the tile and 1.33% on VDD and 1.25% on VSS at the top, and 173.6 mW for the top in the sustained workload.

Left to later work
------------------

The README lists every weakness. Those that release 1.1 named stay, except the mutants, which are now answered by tests or listed with the reason that no short test reaches them. One survivor of the seed 3 draw at the top, the sign of a rounding tie in one tile's filter, has no test and no reason. The mutant that grants coefficient accesses a cycle late is caught only at ``hclk`` periods of 1.7 and 3.1 ns.
