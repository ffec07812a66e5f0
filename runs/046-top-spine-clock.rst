046: top clock tree along the spine
===================================

The builder's tree of runs 042 and 044 spread the top's registers over 181 ps at SS and drove
all four slice clock pins from one leaf buffer with a 224 ps edge. Two things caused it. The
builder balanced the registers against the slices' insertion delay (its view gives 291 ps at SS)
with 13 delay buffers at the root, and its H-tree spanned the whole strip for the 345 spine
flops east of the search region (x > 190 um), so that every register of the search region sat
behind long branches with repair buffers in them. The trace of ``u_slice0/clk``::

   clock_port_buffer (0.1, 96.1)      7.2 ps at SS
   clkbuf_0_clk (247.0, 93.5)       141.1
   clkbuf_1_1_1_clk (166.0, 93.5)   215.6
   wire16928 (328.4, 95.0)          308.3
   clkbuf_leaf_16_clk (470.6, 96.1) 364.2
   u_slice0/clk                     496.9   slew 223.6 ps at TT

Tree
----

The stage now builds the tree in the plan's form. The builder clocks only the search region.
A trunk of buffers 30 um apart runs east along the spine from the port, and the spine flops
hang on it in leaf clusters of at most 20 flops within 25 um. Each facing pair of slice clock
pins gets a line of its own, since taps slowed the shared trunk by half. The result flops at the
east edge are port registers and must be clocked within 44 ps of the mean, so the whole tree is
balanced to the latest subtree (the line to the east slice pair). The search region's tree, each
cluster and the west slice line then get delay buffers (BUFx4f) ahead of their roots.

Two trials on the placement of run 044 shaped it, read with the clock figures of the stage:

.. list-table::
   :header-rows: 1

   * - Trunk pitch, balance
     - Insertion SS / FF (ps)
     - Spread SS / FF (ps)
   * - 100 um, at FF
     - 801 / 428
     - 160 / 34
   * - 30 um, mean of SS and FF
     - 951 / 504
     - 71 / 34

At 100 um the wire gave half of a line's delay, and wire delay does not grow from FF to SS as a
buffer's does, so the east clusters came 76 ps early at SS. The remaining SS spread is the
builder's own within the search region (961 to 1,028 ps).

Result
------

On the placement of this run (slice views of run 045, scripts of commit 3ede9a3):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 044
     - Run 046
   * - Setup at SS after the tree
     - -149.6 ps
     - -135.7 ps
   * - Hold after the tree (SS)
     - -160.9 ps, 2,211 endpoints
     - -125.1 ps, 989 endpoints
   * - Register spread SS / FF
     - 181 / 154 ps
     - 92 / 52 ps
   * - Worst clock-pin slew at TT
     - 223.6 ps
     - 43.6 ps
   * - Setup at SS after repair (func)
     - not reached
     - -7.2 ps (TNS -37.0)
   * - Hold after repair (func)
     - not reached
     - +7.5 ps, 976 hold buffers
   * - Cells after the three repair passes
     - 39,399 (tree only)
     - 48,059

The insertion delay is large (954 ps at SS), and 5% OCV on the part of two clock paths that
they do not share costs up to about 90 ps between the search region and the spine: the worst
path after the tree ran from ``level4_data_t8[77]`` in the search region to
``u_search.word_enable_t9[1]`` on the spine, whose clocks share only the port buffer. Setup
repair closed it to within 7 ps. The shift pass then needed 6,704 hold buffers for 705 scan
endpoints, for the same reason. A tree whose long shared part runs to the middle of the strip
before it splits would cut both.

The search macros hang on the register tree as before, and came 7 to 42 ps after their target
at FF (``reports/cts_macro_clocks.txt``).
