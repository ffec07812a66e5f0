Sizing: two bitmap words per slice
==================================

The specification plans two bitmap words per slice (``WORDS_PER_SLICE`` = 2) and accepts one to
three once the first synthesis gives the area. The synthesized counts of run 001 and the placed
counts of runs 006 and 009 were read against the planned 113,000 placed cells and 40 SRAMs.

.. list-table::
   :header-rows: 1

   * - W
     - Macros
     - Slice cells
     - Whole design, placed
     - Source
   * - 1
     - 24
     - about 7,000 (scaled from 9,704 generic cells)
     - about 68,000
     - generic Yosys count of the slice at W = 1
   * - 2
     - 40
     - 13,963 placed
     - 4 x 13,963 + 39,275 = 95,127
     - runs 006 and 009
   * - 3
     - 56
     - about 20,000 (scaled from 25,130 generic cells)
     - about 122,000
     - generic Yosys count of the slice at W = 3

W = 3 comes nearer the cell count, but it needs 56 macros instead of 40, a slice about 400 um
wide and a die about 1,020 um long, which no longer fits the planned strip. W = 1 is further
from both figures and needs a new outline. We keep W = 2: it gives exactly the 40 macros and the
planned floorplan, and its 95,000 placed cells lie 16% under the estimate. The slice came out
at about half its estimate of 24,000 cells, while the top's own logic came out at about twice
its estimate of 17,000 (see run 001 for where its cells go). The rows for W = 1 and 3 are
scaled generic counts, not flow runs, and are estimates only.
