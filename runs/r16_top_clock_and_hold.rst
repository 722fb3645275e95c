r16 top clock insertion and hold padding
========================================

Release 1.2 held +9.5 ps of setup at SS and +9.9 ps of hold at FF at the top, with a clock insertion of 516.7 ps at the top's registers and 5,371 hold buffers (r13, r15). This run looks for the cause in the paths of r15's sign-off and tries the fixes on the layouts of r15. Each trial is a scratch checkout of the commit then current with one change, built on 4 threads from the r15 build of commit 3ade1a5 with ``make gds-top timing-final-top`` (2 to 5 minutes). The figures below are those of the flow's own timing on the routed layout with extracted wires (``reports/6_final_*.txt``), which read within 4 ps of sign-off on r15's layout, and the clock-only trials were first judged at the clock stage (``reports/4_2_clock.txt``, placement parasitics). None of the trials was run through sign-off. The chosen flow is judged by sign-off in run r17.

What set the margin
-------------------

The worst setup paths at SS were the stream inputs, each padded for hold with seven RVT buffers. In r15's sign-off:

.. code-block:: text

   0.5535 ^ u_hdr_seq.busy[154]$_SDFFE_PP0P_/CLK      reference register, late
   1.2035 v input external delay                      650 ps after it
   1.2345 v input574/Y (BUFx2_ASAP7_75t_R)
   ...    hold19068 .. hold21820 (BUFx2, BUFx4, RVT)  seven cells, 196 ps
   1.4308 v ls_nsc_q[4]$_DFF_P_/D
   1.4896 ^ ls_nsc_q[4]$_DFF_P_/CLK                   capture register, early
   0.0095   slack (MET)

The input delay counts from a register near the mean arrival, taken late, and the capture register is taken early, with no common path credited between them. So 10% of the insertion is lost at SS, and at FF 10% of the insertion has to be made up with hold cells, whose delay then costs about 2.4 times as much at SS. At FF the same chain gave 81 ps against a need of 71 ps.

The register's clock came through four trunk repeaters (200 ps), a channel node and a register tap (286 ps), and then the tree builder's five levels, a clock gate and a leaf (267 ps). The tile pins were reached at 381 to 394 ps and the tile's own tree took 115 to 149 ps, so the top's registers were held at the tiles' registers by a tree as deep as both.

Tile tree
---------

The tile's tree was built with LVT buffers and RVT and LVT clock gates. Latency is the tile's own, from its clock pin, at SS on its routed layout (``views/che_tile_ss_latency.rpt``):

.. list-table::
   :header-rows: 1

   * - Tile trial
     - Latency at SS
     - Tile setup at SS
   * - r15 (LVT buffers, RVT gates)
     - 115.2 to 149.1 ps
     - +39.2 ps
   * - gates, root and tree buffers SLVT
     - 95.7 to 127.1 ps
     - +46.1 ps
   * - as above, leaves up to 64 registers across the tile
     - 96.3 to 125.6 ps
     - +44.5 ps
   * - a hand-placed root driving every gate (ICGx8DC), trees only below the gates
     - 78.6 to 163.7 ps
     - +28.6 ps
   * - as above with ICGx5 gates near the tile's middle
     - 78.0 to 137.5 ps
     - +31.7 ps

The gates' clock pins (5.9 fF each for ICGx8DC) loaded the hand root to a 130 ps slew, and the trees below the gates were not balanced against the ungated registers. The second row went into the flow.

Top clock and hold trials
-------------------------

Each row adds to the flow of the row above it unless marked. Setup is at SS in func mode, hold at FF in func and shift mode, insertion the mean at the top's registers at SS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion at SS
     - Setup
     - Hold
     - Hold cells
   * - r15 layout rebuilt
     - 516.8 ps
     - +5.8 ps
     - +12.2 ps
     - 5,371
   * - SLVT tile tree; SLVT trunk, channel tree, register trees and top clock gates; hold padding with the SLVT delay cells ``HB1xp67`` to ``HB4xp67``
     - 441.8 ps
     - +36.1 ps
     - +13.1 ps
     - 4,559
   * - tile branch buffers removed, leaves up to 64 registers
     - 423.3 ps
     - +44.8 ps
     - +12.4 ps
     - 3,538
   * - hold cells ``HB2xp67`` to ``HB4xp67`` only
     - 422.5 ps
     - +26.6 ps
     - +13.0 ps
     - 3,128
   * - (instead) shift paths padded in the shift passes alone
     - 422.1 ps
     - +13.9 ps
     - +13.3 ps
     - 3,749
   * - (instead) each hold pass first with ``HB4xp67`` alone
     - 421.0 ps
     - +5.8 ps
     - +12.3 ps
     - 2,490
   * - as above, the input paths left to the second call
     - 421.3 ps
     - +41.8 ps
     - +10.9 ps
     - 2,615
   * - register taps driven from the node's parent net
     - 417.9 ps
     - +41.5 ps
     - +5.7 ps
     - 3,288
   * - balance step of one ``BUFx2`` to within 5 ps (from ``BUFx4`` and 15 ps)
     - 417.2 ps
     - +36.4 ps
     - +12.7 ps
     - 3,155
   * - routed hold ECO by one delay cell before each end that misses
     - 417.2 ps
     - +36.5 ps
     - +10.1 ps
     - 2,081

Trials judged at the clock stage alone, against 415.1 ps for the row with 423.3 ps routed: register taps at the root (421.1 ps), a tap in each column (417.5 ps, with registers at 321 ps left unbalanced), a skew bound of 40 or 50 ps in place of 30 (no change: the builder's reserve of 41 ps had taken the bound, but its tree came out the same), a slew aim of 45 ps (433.9 ps), and a tap of its own for the end column's 2,205 registers, fed by an unbuffered wire from its node (431.9 ps). The tree builder had sized 67 of the top's 82 clock gates back to LVT or RVT. With those barred from the tree on, the routed insertion rose to 431.7 ps, setup fell to +20.3 ps and the hold cells rose to 2,790. Why the faster gates made the tree later was not traced.

Two trials that removed hold cells after the passes failed. Taking every hold cell that the fast corner in both modes and the slow corner could spare out of the routed layout removed 1,470 of 3,155, but routing the 1,470 nets again moved the clock wires nearby, and hold at FF fell to +1.7 ps on paths that had no hold cell. The same trimming on the placed layout, before routing, removed 559 cells, and the routed hold ECO then added 1,924.

Diagnosis
---------

- The delay cells on SLVT change their delay less from FF to SS than the RVT buffers (ratio 1.7 in place of 1.8 to 2.1 in the libraries), so an input padded for FF costs less setup at SS.
- The register trees were the deeper side once the tile tree and the trunk were on SLVT: the balance loop put a delay cell into the tiles' branches in every trial. Driving each register tap from the node's parent takes one node out of the registers' path.
- The routed hold ECO had called the repair command, which padded 35 ends that missed the 10 ps margin with 1,037 buffers, and its log reported 196 more ends padded against crosstalk that no limit asks for. In r15's build it had added 2,641 buffers for 332 ends. Half of the top's hold buffers had come from that stage.
- The largest delay cell in first keeps the count down, but on an input path its 30 ps step at FF overshoots and costs setup at SS, so the input paths get the finer cells.

On the chosen flow the same input path reads:

.. code-block:: text

   0.4492 ^ u_hdr_seq.leading[0]$_DFFE_PP_/CLK      reference register, late
   1.0992 v input external delay
   1.1305 v input574/Y (BUFx2_ASAP7_75t_R)
   1.1747 v hold18988/Y (HB3xp67_ASAP7_75t_SL)
   1.2103 v hold18989/Y (HB2xp67_ASAP7_75t_SL)
   1.2721 v hold19414/Y (HB4xp67_ASAP7_75t_SL)
   1.2722 v ls_nsc_q[4]$_DFF_P_/D
   1.3760 ^ ls_nsc_q[4]$_DFF_P_/CLK
   0.0542   slack (MET)

The worst setup path is now ``ls_valid`` through an AND gate and two ``HB4xp67`` at +36.5 ps, and the tile pins are reached at 302.9 to 313.1 ps at SS.

What was not run
----------------

The trials were judged by the flow's own timing and counts, not by sign-off, and their power, DRC and IR drop were not looked at. The structural fixes for the end column's registers were tried only as the one tap above. The fragility found on the way is listed in the README: when a new tile view changed the top's netlist, the placement's repair chained buffers between the two stages of the compute reset synchronizer and the scan stitch stopped, as it should, on the broken pair.
