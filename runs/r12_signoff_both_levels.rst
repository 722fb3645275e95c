r12 sign-off of both levels
===========================

Both levels were built from the frozen RTL with the changes of r10 and r11 (``make gds-tile views-tile``, then ``make gds-top timing-final-top image-routed-top``, 6 minutes for the top on 8 threads), and the whole sign-off command was run on each with ``--record``, with every own check beside it.

Changes since r09
-----------------

- Supply mesh: M8 straps of 2.0 um at 6.0 um, M9 straps of 4.0 um, stacks of at most eight rows of cuts (r10). A trial with 5.4 um M9 is described below.
- Tile: stage balance in placement and after the tree (r11). The tile's own tree now takes 140 ps at SS where it took 157 ps.
- Tile views: the scan ports' arcs from a model written with ``scan_en`` free, merged into the functional model. The top's func constraints give the tiles' scan outputs ten cycles, since those outputs are constant in func mode.
- Top clock: the trunk's rule asks for spacing alone, and the tree builder's skew is bounded to 30 ps. The first top built on the balanced tile, without the bound, had its west port registers 63 ps before the mean at SS, and the builder reported 80 ps of spread over the registers at the tree stage; with the bound, 22 ps.
- A routed ECO stage takes hold buffers out of stream-input paths that miss setup at SS where the fast corner keeps 8 ps of hold. On the first build with it, 25 buffers went and func setup went from -2.7 to +5.1 ps; on this layout it found nothing to do.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (top) / r08 (tile)
     - r12
   * - tile setup at SS, hold at FF (sign-off)
     - +105.3 ps, +15.8 ps
     - +43.1 ps, +16.0 ps
   * - top setup at SS, hold at FF (sign-off)
     - passed, flow +15.8 ps and +10.0 ps
     - +14.0 ps, +6.5 ps
   * - top clock insertion at SS, registers
     - about 540 ps
     - 523.8 ps mean, 507.9 to 535.9 ps
   * - top port registers from the mean (sign-off)
     - within 50 ps
     - 14.6 ps at SS, 16.4 ps at FF
   * - top hold buffers
     - about 4,500
     - 4,865
   * - static IR drop
     - top 2.37% VDD, 2.58% VSS; tile 0.22%
     - top 1.555% VDD, 1.535% VSS, a miss; tile 0.22%
   * - DRC beyond a stock block's
     - 1,618 M6.W.2
     - 0
   * - flat timing, func, SS and FF
     - setup +20.9 ps, hold +6.0 ps (driver's side of crossing nets only)
     - setup +12.5 ps, hold +31.0 ps at SS and +6.5 ps at FF (whole nets)
   * - slack spread, routed tile
     - 64.2 ps (placement estimates)
     - 56.7 ps (extracted wires)
   * - power, one top, typical corner
     - about 170 mW
     - 173.8 mW: 43.4 mW of the top's own cells and SRAMs and 8.15 mW each tile

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS che_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
       ir     drop/VDD pass 0.22043 % (at most 0.5)
       clocks port_skew/func/SS/clk pass 0.005484 ns (at most 0.05)
       drc    note the deck ran on 36 of the die's 49 windows

The top took four whole runs.

The first failed on its own bookkeeping: the pending rows of ir, drc and constrained were still listed although nothing failed under them, and ``levels`` found no tile run on the new tile GDS, because the tile's run was still going. Its ir check passed at 1.12% only because of that: with no run of its own on record, the tiles drew no current.

.. code-block:: text

   FAIL  ir           2 of 3 items passed
         fail pending/*: nothing fails under the pending row che_top:ir: remove the row
         pass drop/VDD: 1.1244 % (at most 1.5), 7.87 mV at u_coef_store.g_bank[1].u_sram.u_ram (629.792, 146.448)
   FAIL  drc          3 of 4 items passed
         note: the deck ran on 247 of the die's 1235 windows; --seed draws others
   FAIL  levels       che_tile: no run of its own has judged this GDS

In the second, with the rows gone and the tile's run on record, the tiles counted at 8.15 mW each and the drop failed between the bump rows. The run was stopped there:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.555 % (at most 1.5), 10.9 mV at g_tile[15].u_tile (548.7, 139.32)
         fail drop/VSS: 1.5346 % (at most 1.5), 10.7 mV at g_tile[0].u_tile (40.476, 68.04)

The segment currents in ``ir/VDD.current.csv`` over tile 15 are largest on M9 (up to 3.2 mA a segment along the strap between the bump rows), then M8 (1.4 mA); the stacks into the tile's M5 straps carry under 0.6 mA each. M8 is at its widest strap and closest pitch, so M9 went from 4.0 to 5.4 um, the widest that keeps the east VSS strap inside the die. The third whole run, on that layout, met the drop and failed DRC:

.. code-block:: text

   PASS  ir           2 of 2 items passed
         drop/VDD: 1.4719 % (at most 1.5), 10.3 mV at g_tile[15].u_tile (548.7, 139.32)
         drop/VSS: 1.416 % (at most 1.5), 9.91 mV at g_tile[0].u_tile (40.476, 68.04)
   FAIL  drc          3 of 4 items passed
         fail rule/M9.W.5: 25 of 'Max. width of M9 : 2000nm' at (612.50, 91.40) in che_top, (587.50, 91.40) in che_top, (637.50, 91.40) in che_top and 22 more; stock blocks have none

The 4.0 um straps of the first run had passed the same rule on three draws. Two 2.7 um straps under each bump, 1.0 um apart, would carry the metal of the 5.4 um strap within that width, but the grid generator keeps one strap set for each net on a layer: of two ``add_pdn_stripe`` calls for VDD on M9 it drew the first alone, and said nothing. The grid went back to 4.0 um, the top's drop stands in the pending list, and the fourth whole run is on that layout:

.. code-block:: text

   SIGNOFF OPEN che_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
   OPEN  ir     fail drop/VDD: 1.555 % (at most 1.5), 10.9 mV at g_tile[15].u_tile (548.7, 139.32)
                fail drop/VSS: 1.5346 % (at most 1.5), 10.7 mV at g_tile[0].u_tile (40.476, 68.04)
   PASS  drc    3 of 3 items passed; the deck ran on 247 of the die's 1235 windows
   PASS  slack  36 of 36 items passed
   PASS  clocks, constrained, crossings, levels, goals, mutants, coverage, gatesim, power

It took 36 minutes on 12 threads and wrote the top's figures to ``runs/signoff.csv``.

DRC draws of the top
--------------------

The deck checks 247 of the top's 1,235 windows a run. On the final layout, whose grid is that of the first and fourth runs, it found nothing beyond a stock block's markers on the default draw and with ``--seed 2`` and ``--seed 3``.

.. code-block:: text

   seed 2: PASS  drc  3 of 3 items passed; 99780 markers lie in 13 rules that stock blocks break too, and are not judged
   seed 3: PASS  drc  3 of 3 items passed; 98812 markers lie in 13 rules that stock blocks break too, and are not judged

Own checks
----------

All pass on the final layouts (``make checks-routed own-checks-tile own-checks-top``):

- flat timing of the top: func SS setup +12.5 ps, hold +31.0 ps; func FF setup +169.2 ps, hold +6.5 ps; shift SS setup +358.1 ps; shift FF hold +6.5 ps. Of the tile alone: SS setup +39.4 ps, FF hold +14.3 ps.
- scan shift: the tile's 4 chains of 771 to 773 flops and all 72 chains of the top.
- the reset check and the bench's two reset runs on the routed netlists of both levels.
- slack spread 56.7 ps, register fanout of the broadcast registers at most 20 in the tile and 22 at the top, SLVT share 0.1% and 2.9%, tile utilization 64.4%.

Before the reference change, flat timing failed hold at FF by 2.5 ps on ``ls_port[6]``: flat, the mean clock arrival took in the tiles' registers and the port budgets counted from a register inside tile 6.

``make handoff`` read back every LEF and Liberty, and the top's models agree with its routed port timing within 1.0 ps at SS and 0.7 ps at FF in func mode.

Not run
-------

The tile's release run (``--release``) passes, with every figure within 2% of its record. The top's was not made, since a release allows nothing open.
