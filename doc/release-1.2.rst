Loment-CHE release 1.2
======================

Release 1.2 is cut on commit 3ade1a5 (run r15). It hands over the same ``che_top`` as release 1.1: sixteen hardened ``che_tile`` and four SRAMs in ASAP7, 640.224 x 182.79 um, at 1.0 GHz for ``clk`` and 500 MHz for ``hclk``, built from the frozen RTL. The RTL, the constraints and the layout scripts have not changed, and a clean checkout rebuilds the layouts of release 1.1: every figure that the sign-off command records is equal to release 1.1's. Release 1.1 is superseded.

Release 1.2 is superseded by release 1.3 (Loment-CHE release 1.3), which changes the layouts' clock network and hold padding.

What changed since 1.1
----------------------

Only the bench, the reference model, the four-state reset check and the interface document changed (runs r14 and r15).

- The interface document states behaviours that it had left free and that the RTL fixes: ``est_data`` reads 0 after a compute reset of at least 13 cycles until the first estimate, a set selection takes all 22 thresholds in one cycle (Register map), and a transfer with the memories free ends within 5 ``hclk`` plus 6 ``clk`` cycles of its address phase (AHB-Lite port), where 40 ``hclk`` cycles were allowed before. The bench checks each in every cycle or transfer that it covers.
- It also states that ``est_data`` is undefined from the first edge at which ``rst_n`` is low until the first estimate after the release, apart from that 0, because the filter and rounding stages load at every edge of a reset (Estimates). Release 1.1 had said that ``est_data`` keeps the last estimate whenever ``est_valid`` is low, which the design does not do inside a reset.
- It gives the edge at which an error sets its ``STATUS`` flag and at which a ``STATUS`` write clears it, that a new error in the clearing cycle keeps its flag set, and the error window after ``rst_n`` to the ``hclk`` edge (Protocol errors, Resets).
- New tests: short ``rst_n`` pulses in mid-burst, threshold writes across an update and against a reset, thresholds next to their ties, rounding ties of +0.5 from two live taps (``cancel_ties``), coefficient accesses after idle gaps, a ``STATUS`` clear against an error one edge before, at and after it, and accesses at the last and first edge of the error window after ``rst_n`` at several clock phases.
- The four-state reset check makes AHB transfers after each reset, so a netlist whose registered ``hresetn`` stays unknown fails it.
- The mutants check catches 100% of all mutants and 95% of those in control logic at the top, 100% and 90% at the tile, on its default draw (96.7% and 85%, and 96.7% and 80%, in 1.1). On the draws of seeds 2 and 3 both levels catch at least 96.7% and 85%, where the tile's seed 2 draw had failed the control bar with 65%.

Signed off
----------

In run r15, in a clean checkout of commit 3ade1a5 on 4 threads, ``make signoff`` gives SIGNOFF PASS for ``che_tile`` (28 checks) and ``che_top`` (30 checks) and every own check passes at both levels. The release runs (``--release``), which allow nothing open and hold every recorded figure within 2%, pass beside it on the same build: ``che_tile`` with 28 checks and ``che_top`` with 30, ``levels`` and ``record`` included. No recorded figure moved, so ``runs/signoff.csv`` keeps the figures of r12 and r13. The slack spread of the tile's multiply, sum and round stages is 56.1 ps, against 100 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``che_tile``
     - ``che_top``
   * - setup at SS, hold at FF
     - +43.1 ps, +16.0 ps
     - +9.5 ps, +9.9 ps
   * - static IR drop
     - 0.22%
     - 1.33% on VDD, 1.25% on VSS
   * - power in the sustained workload, typical corner
     - 8.15 mW
     - 173.6 mW, tiles included
   * - mutants caught, all and control, default draw
     - 100%, 90%
     - 100%, 95%
   * - lines and branches covered
     - through the top's bench
     - 100%, 99.7%

Left to later work
------------------

The README lists every weakness. Those that release 1.1 named stay, except the mutants, which are now caught by tests or listed with their reason. The clock-gate and delay-line survivors change ``est_data`` only in the cycles that the interface document leaves undefined, which simulation at every port showed and no proof covers. A clock gate's test pin inverted (top, seed 2) has no settled reason. The mutant that grants coefficient accesses a cycle late is caught only at ``hclk`` periods of 1.7 and 3.1 ns. The reference model mispredicts two reset cases that the bench never applies.
