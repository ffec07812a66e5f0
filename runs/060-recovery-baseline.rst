060: hold buffers, threshold voltages, power and hold margins of release 1.0
===========================================================================

These are the figures of release run 060 (commit 2af90a7) that the power and area recovery of
release 1.1 is measured against. They were read from run 060's build folder after the run, with
two scripts of the flow. ``flow/checks/recovery_figures.sh`` reads every stage database of both
levels and the two sign-off reports, and ``flow/checks/hold_margins.sh`` times hold on the routed
databases with the parasitics that each repair stage sees and with the extracted ones. Nothing
was rebuilt. The power figures are sign-off's, on the bench's ``test=workload`` run, in ``func``
at TT.

Hold buffers
------------

A hold buffer is a cell that the resizer's hold repair inserted (named ``hold<N>``). Each stage's
row counts the buffers that first appear in its database.

.. list-table:: Hold buffers by stage, run 060
   :header-rows: 1

   * - Stage and mode
     - Margin
     - Slice (each)
     - Top
   * - tree, ``func``
     - 10 ps
     - 152
     - 1,874
   * - tree, ``shift``
     - 30 ps slice, 25 ps top
     - 2,634
     - 4,994
   * - tree, ``mbist``
     - 10 ps
     - 0
     - 0
   * - global route, ``func``
     - 15 ps slice, 20 ps top
     - 3
     - 182
   * - hold ECO, ``func``
     - 10 ps
     - 0
     - 55
   * - hold ECO, ``shift`` and ``mbist``
     - 10 ps
     - 0
     - 0
   * - removed again by later repair
     -
     - 13
     - 121
   * - in the final layout
     -
     - 2,776
     - 6,984

The whole design holds 4 x 2,776 + 6,984 = 18,088 hold buffers among its 117,691 placed cells.
In the slice they are 16.1% of the cells and 8.2% of the cell area (205.7 of 2,501.3 um2), and at
the top 14.3% and 7.2% (509.1 of 7,085.3 um2). 607 of the slice's and 2,522 of the top's hold
buffers drive another hold buffer.

Each buffer was traced through buffers and inverters to the pin that drives its path and to the
pins that it loads, and the first class that applies decides: driven from an input port, driven
from a slice output (top), loading a slice input (top), loading only scan inputs (SI), or the rest.

.. list-table:: Hold buffers in the final layout by path class, run 060
   :header-rows: 1

   * - Class
     - Slice (each)
     - Top
   * - input port to flop
     - 222 (``lk_interval`` 88, ``mt_data`` 68, ``scan_in`` 14, the rest 52)
     - 1,118 (``key_data`` 808, ``scan_in`` 106, ``key_tag`` 97, ``apb_pwdata`` 92, the rest 15)
   * - slice output to flop
     -
     - 155
   * - into a slice input
     -
     - 3
   * - scan flop to scan flop
     - 2,300
     - 3,856
   * - functional
     - 254
     - 1,852

Threshold voltages and power
----------------------------

The split counts the placed standard cells as sign-off's ``placed_cells`` does, taps and fillers
aside.

.. list-table:: Threshold voltages of the final layout, run 060
   :header-rows: 1

   * - Level
     - RVT
     - LVT
     - SLVT
     - Cells
   * - slice
     - 5,564 (32.3%)
     - 11,517 (66.9%)
     - 147 (0.9%)
     - 17,228
   * - top
     - 15,411 (31.6%)
     - 32,349 (66.3%)
     - 1,019 (2.1%)
     - 48,779

.. list-table:: Power in sign-off, run 060 (mW, workload, ``func``, TT)
   :header-rows: 1

   * - Level
     - ``power_mw``
     - of it, macros
     - of it, standard cells
     - ``leakage_power_mw``
   * - slice
     - 55.30
     - 49.27
     - 6.03
     - 1.052
   * - top
     - 290.20
     - 270.57 (4 slices and 8 search macros)
     - 19.63
     - 1.097

The macros take 3 mW each, as the specification assumes, so the standard cells are the part
that the recovery can move: 19.63 + 4 x 6.03 = 43.74 mW in the whole design. Each leakage figure
includes the SRAM views' own leakage (128.9 uW a macro, 1.031 mW for the eight of each level),
so the standard cells leak only about 0.02 mW in a slice and 0.07 mW at the top at TT. Leakage
at SS is several times that, but sign-off reports TT.

Where the shift-mode hold buffers come from
-------------------------------------------

On the slice's tree before its ``shift`` pass (``cts_func.odb``, placement parasitics), 2,210
endpoints lay under the pass's 30 ps margin at FF and none under 0 ps. 1,921 of them are links
between neighbouring scan flops. Two neighbours on one leaf buffer have about 24 ps of hold
slack at FF with no skew (37.7 ps from the clock pin to SI, less 8 ps of uncertainty and 5.5 ps
of hold time), so a 30 ps margin buffered nearly every link whatever its skew. At 10 ps only 10
links fall short, and none with zero skew. The margin, not the short path or skew, made the
slice's buffers.

At the top 4,450 links lay under 30 ps, and skew accounts for about 80% of their shortfall below
the 25 ps margin. The 50 links that missed at SS (down to -42.6 ps) join the register tree to the
tree behind the test clock mux, which clocks the APB registers from ``clk`` in ``shift``, with up
to 120 ps between the two.

Fall of hold slack to the extracted parasitics
----------------------------------------------

Each routed level was timed with placement parasitics, with the global-route parasitics of its
stored guides, and with its extracted parasitics (``route.odb`` and its extraction, the same
netlist). The table counts endpoints under 50 ps with the estimate. SS loses 6 ps at most, but for
the top's APB inputs in ``shift``.

.. list-table:: Extracted minus estimated hold slack at FF, run 060 (ps)
   :header-rows: 1

   * - Level, mode, estimate
     - Endpoints
     - 5%
     - 1%
     - 0.1%
     - Worst
   * - slice, ``shift``, placement
     - 3,049
     - -2.5
     - -5.2
     - -18.9
     - -22.6
   * - slice, ``func``, global route
     - 2,995
     - -2.9
     - -4.5
     - -7.1
     - -12.8
   * - top, ``func``, placement
     - 9,542
     - -3.9
     - -9.1
     - -14.5
     - -19.7
   * - top, ``shift``, placement
     - 9,970
     - -4.8
     - -10.9
     - -17.5
     - -19.7
   * - top, ``func``, global route
     - 9,348
     - -4.1
     - -7.8
     - -15.5
     - -23.5
   * - top, ``shift``, input ports, placement
     - 302
     - -15.2
     - -18.5
     - -18.9
     - -18.9 (-26.7 at SS)

The slice's worst falls sit on a few scan links of ``g_decode[5]`` and ``g_decode[7]``, which the
global-route parasitics already show. The top's tail at global route lies on spine and maintenance
flops (``mt_select``, ``mt_data``, ``return_ue_t17``). *Tannate-ACL specification*, section
"Hold margins", derives the margins of release 1.1 from this table.
