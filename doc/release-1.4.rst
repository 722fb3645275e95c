Loment-CHE release 1.4
======================

Release 1.4 is cut on commit 95cd25f (run r19). It hands over ``che_top`` as Functional ECO 1 leaves it on the routed top of release 1.3: the same sixteen hardened ``che_tile``, four SRAMs, outline, pins, clock tree and placement, with 512 gates and 33 buffers added in the north strip. The design that ships is the ECO database (``build/eco1/6_final.*``), and ``make handoff`` makes every view from it. Release 1.3 is superseded.

For integration
---------------

``est_data`` now reads 0 from a fixed edge after ``rst_n`` is asserted until the first estimate after the release. Let ``E1`` be the first rising ``clk`` edge that samples ``rst_n`` low. At ``E3``, two cycles later, ``est_valid`` and ``est_sop`` fall and ``est_data``, ``est_port`` and ``est_nsc`` become 0. At ``E1`` and ``E2`` the estimates in flight still leave. This holds for every compute reset that meets the minimum, and at power-up from any state. In release 1.3 ``est_data`` was undefined in that window.

The interface document (Resets) now also states:

- the minimum reset: ``rst_n`` low across at least two rising ``clk`` edges, or one edge when it is driven synchronously to ``clk``. ``E1`` is exact to within one edge for an asynchronous fall;
- the outcome of a compute reset against the statistics update of a completed burst, by its edge ``E3`` against the write at ``t + 55`` of the burst's last beat: the row is left unwritten and no credit returns, or the row is written with or without its credit, and where either row value may be found;
- that a reset of one or two edges at power-up, or shortly after a burst, can leave the statistics path out of step until the next reset of three edges or more. The minimum reset at power-up is three edges, or four when ``rst_n`` is released asynchronously. The integration notes (Reset and enable) give the bring-up order with these figures.

Nothing else at the ports changed. The timing models, abstract and constraints have the same pins and modes.

What changed since 1.3
----------------------

The sources and layout scripts of release 1.3 are unchanged, so the build still makes its database. The change is made as an ECO on it (specification, Functional ECO 1):

- ``eco/eco1`` holds the RTL, model and bench patches, which the build applies to a copy under ``build/eco1/src``. The RTL patch gives each of the 512 output port registers the synchronized compute reset as a synchronous clear. The model patch mends the reference model's two known mispredictions, and the bench patch checks the estimate outputs in every cycle after every compute reset, with new tests of resets of one, two, twelve and thirteen edges, of resets against a statistics update and of power-up resets of one and two edges.
- ``flow/eco`` holds the ECO stage. It places one ``AND2x2`` beside each register, taps the reset tree near the north strip, and adds ten repeaters and 22 leaf buffers. It legalizes with every cell of release 1.3 locked and routes the 1,058 changed nets incrementally (run r18).
- ``signoff/che_top_eco1.toml`` is the ECO's sign-off configuration, with the top's locked limits, a ``[frozen]`` table on release 1.3 and goals on the cells and nets that the ECO may change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r17)
     - Release 1.4 (r19)
   * - cells added, removed, moved, resized
     -
     - 545 (512 gates, 33 buffers), 0, 0, 0
   * - nets routed again
     -
     - 1,059
   * - top setup at SS, sign-off and flat
     - +38.0 ps, +39.7 ps
     - +37.9 ps, +37.9 ps
   * - top hold at FF, sign-off and flat
     - +9.5 ps, +9.3 ps
     - +9.48 ps, +9.3 ps
   * - reset path to the output port registers, setup at SS
     - +158.4 ps (worst of 1,194 sinks)
     - +121.5 ps (1,706 sinks)
   * - top clock insertion at SS, the top's registers
     - 417.2 ps
     - 417.2 ps
   * - top port-register skew, worst mode and corner
     - 18.9 ps
     - 18.9 ps
   * - power in the sustained workload, typical corner
     - 172.27 mW
     - 172.38 mW
   * - top standard-cell area
     - 5,179.1 um2
     - 5,228.7 um2
   * - static IR drop at the top (VDD, VSS)
     - 1.32%, 1.24%
     - 1.32%, 1.24%
   * - SLVT share at the top
     - 8.6%
     - 8.4%
   * - mutants caught, all and control logic (default draw; seeds 2 and 3)
     - 100%, 95% (r17); at least 96.7% and 85% (r15)
     - 100%, 95%; 96.7% and 90% (seed 2), 100% and 80% (seed 3)

Signed off
----------

In run r19, ``make signoff`` from a clean checkout of commit 02a14f9 on 4 threads gives SIGNOFF PASS for ``che_tile`` (27 checks) and ``che_top_eco1`` (30 checks, ``frozen``, ``levels`` and the ECO's goals included), and recorded the figures that commit 95cd25f commits. The release runs (``--release``) pass on commit 95cd25f on the same build, the tile with 28 checks and the ECO with 31. ``make handoff`` rebuilt every view from the ECO database and read each back, and the top's models agree with its routed port timing within 2.0 ps. ``signoff lock`` passes.

Every own check passes on the ECO database but one, so release 1.4 is not signed off in full. The bench's runs 2 and 6, which start with a power-up reset of two and one edges, hang on the routed netlist in four states: the AHB port's request is unknown until the compute reset has crossed to ``hclk`` and back, and the unknown runs round the request and acknowledge handshake after the compute domain has left reset. They pass on the RTL in four states and on the routed netlist in two states from random starts and all ones, and run 6 passes on the netlist in four states with a 12-edge power-up. The miss stands in ``signoff/pending`` under ``simulate-netlist``.

The flat setup figure is 1.8 ps lower than in release 1.3 on every stream input path alike, although the ECO changed none of them. The port budgets count from the register that the top's own timing takes near the mean clock arrival, and after the re-extraction that is another register with a later arrival.

Left to later work
------------------

The README lists every weakness. The bench's power-up runs of one and two edges hang on the routed netlist in four states, where the AHB request synchronizer's unknown source reaches ``CONTROL.enable``, and they stand in ``signoff/pending``. A reset of one or two edges can leave the statistics path out of step, which the interface document now states and the RTL does not mend. The test-pin mutant of a clock gate (top seed 2) has a reason from simulation at every port, not a proof. The weaknesses of release 1.3 stay as they were.
