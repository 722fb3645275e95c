r03 tile stage balance
======================

Run r01 showed that placement leaves a stage's slack to its logic depth in RVT. The stage cut of the tile was moved by that depth, and the spread check now counts every register at an edge as one stage, so the statistics operands stand with saturation at edge 13. Synthesis builds the stages for 500 ps less than the period.

.. list-table::
   :header-rows: 1

   * - Stage
     - r01, est_data cone only
     - r01, every register at the edge
     - r03
   * - 8
     - 263
     - 263
     - 249.5
   * - 9
     - 330
     - 330
     - 226.8
   * - 10
     - 311
     - 311
     - 257.0
   * - 11
     - 199
     - 199
     - 218.7
   * - 12
     - 145
     - 145
     - 220.9
   * - 13
     - 454
     - 132
     - 264.7
   * - spread
     - 309
     - 197
     - 46.0

Slacks are in ps, worst setup slack at SS on the placed tile. The multiplier now adds six and five partial-product rows at edges 8 and 9, all taps and the rounding row are compressed across taps at edge 10, the low ten bits resolve to a carry and a tie flag at edge 11, the final add takes the rounding increment as its carry-in at edge 12 with the low byte saturated, and the top byte saturates at edge 13. Flops fell from 3,248 to 3,008 and cells after synthesis from 13,780 to 13,323.

The result is sensitive to unrelated inputs. With the same RTL, synthesis margins of 400, 430, 460, 500, 560, 600 and 640 ps gave spreads of 96, 105, 70, 46, 89, 98 and 39 ps, and a pure signal rename moved it from 50 to 98 ps. Stage 8 is the cause: it averages about 285 ps against 245 ps for the others and its coefficient buffer trees vary between runs. The check therefore has about 50 ps of margin, which routing can use up. It is run again on every routed tile.
