r18 Functional ECO 1 on the routed top
======================================

This run made the layout of Functional ECO 1 (specification, Functional ECO 1) on the routed top of release 1.3, as the r17 build of commit 08f93a1 left it, and judged it with the ECO's sign-off configuration check by check. The stages are ``flow/eco/eco1_*.tcl`` on 4 threads (``make eco1-layout eco1-gds eco1-timing``). The whole chain takes about 2.5 minutes, and a second build in an empty folder gave the same final DEF byte for byte. The function checks and the whole sign-off run follow in r19.

What the stage found
--------------------

All 512 output port registers stand in the four top rows of the north strip (SDFHx1 501, SDFHx2 7, SDFHx4 4). Each one's D input carries ``feed_data`` in true polarity (an inverter from the feed register's QN, sometimes through a buffer or hold cell), so the clear is ``AND2(compute_rst_n, D)``. The synchronizer drives only QN, the active-high reset, and its tree of 120 nets through buffers, inverters and hold cells carries both polarities. The stage walks it with the polarity and taps the active-low net that reaches farthest north (``net12873``, a sink at x = 426 um).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Reset path setup at SS
     - Verdict
   * - 1
     - 512 AND2x2 gates, a BUFx6f tap, 10 BUFx6f repeaters every 45 um, 22 BUFx4 leaves of at most 24 registers (global routes)
     - +48.9 ps, with 74 ps in the leaf and 55 ps of slow slew into the gate
     - leaves too weak
   * - 2
     - BUFx6f leaves
     - +61.5 ps on global routes, +121.5 ps routed and extracted
     - kept

.. code-block:: text

   reset_west_repeater_8/Y  (BUFx6f)   1208.04
   ...
   61.54   slack (MET)              attempt 2, global routes, func SS
   hold at the new ends: worst 24.4, 0 of 512 under 10 ps; design worst 10.1

The gates were legalized with every start cell locked, at 0.47 um from their registers on average (1.30 um at most). Detailed routing of the 1,058 changed nets left 2 spacing violations after its first pass and none at the end, and no antenna fault. No new end was under the 10 ps hold margin at FF, so the repair stage added no cell. Its padding branch was run once in a scratch copy with the margin at 30 ps, where it padded 32 ends with 32 cells and routed 64 nets again without violations.

Figures
-------

Sign-off figures are from ``signoff run signoff/che_top_eco1.toml --only ...`` on this database; the flow's figures from ``reports/6_final_*.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r17)
     - ECO
   * - setup at SS, func (sign-off)
     - +38.0 ps
     - +37.9 ps
   * - hold at FF (sign-off)
     - +9.5 ps
     - +9.48 ps
   * - reset path setup at SS
     - +158 ps (worst of 1,194 sinks)
     - +121.5 ps
   * - new data paths, hold at FF
     -
     - +24.4 ps
   * - clock insertion at SS, mean (flow)
     - 417.2 ps
     - 417.2 ps
   * - port registers from the mean at FF (flow)
     - 14.1 ps
     - 14.2 ps
   * - cells added, removed, moved, resized
     -
     - 545 (512 gates, 33 buffers), 0, 0, 0
   * - nets routed again
     -
     - 1,059 (the 1,058 changed nets and one neighbour)

Sign-off checks passed on this database: placement, routing, parasitics, slack, clocks, electrical and constrained; frozen (6 of 6 items) and the goals on the cells and nets; equiv against the synthesis of the patched RTL, structure, rtl and crossings; lvs (7 of 7) and drc (3 of 3 items, 47 minutes). Antenna has nothing to judge in this kit. The DRC deck ran on 247 of the die's 1,235 windows drawn by the run's seed, so the north strip was sampled and not read whole.

What failed
-----------

The first frozen check named the release database as its start and stopped: sign-off's timer reads an older database schema than the router writes (``incompatible database schema revision 0.139 > 0.129``). The start is now the release's DEF, and the check passed on it. The stage's two stops were each seen to fail once: on the tile's database it finds no output port register, and with the start cells left unlocked legalization moved two of them.
