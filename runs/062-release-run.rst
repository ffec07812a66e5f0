062: the first release run of release 1.1
=========================================

``make signoff SIGNOFF_ARGS=--record`` was run on a clean clone of commit e1b37ad in an empty
build folder, with the recovery flow of release 1.1 and 12 threads a stage. It built the slice
and then the top from synthesis to GDS and views, ran ``signoff`` on both, and ran the project's
checks. The whole run took 4 hours 32 minutes (slice views 44 minutes, top views 3 hours 4
minutes, top sign-off 30 minutes). The clone did not lie beside the locked limits, so
``signoff`` marked its ``lock`` check not applicable at both levels. ``signoff run --only lock``
in the project's own checkout, at commit 8994fea with the same limit files, passed at both levels
afterwards. Both sign-off runs recorded their figures in runs/signoff.csv.

Release 1.1 is not cut from this run. The slice signs off and the top is open only on its DRC
``tool:`` row, but two of the project's checks fail: flat timing misses hold at SS by 3.5 ps,
and slice pins lie outside their budgets (52 at SS and 2 at FF in each mode, 162 figures). Both
have a cause and a fix on main, which a second release run has yet to try.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (27 passed): setup +5.0 ps at SS, hold +6.4 ps at FF, IR 0.20% / 0.23%
   * - ``acl_top`` sign-off
     - SIGNOFF OPEN (27 passed), open only on ``drc`` (its ``tool:`` row): setup +5.1 ps at
       SS, hold +6.2 ps at FF, port skew 25.7 ps at SS and 29.6 ps at FF against 44.4 ps, worst
       slew 304.0 ps at FF against 320 ps, IR 1.08% / 1.10%
   * - flat timing
     - **fails** hold at SS in every mode: -3.5 ps, 9 endpoints; the five that the report lists
       are T17 flops of the top fed from ``rs_index`` outputs of ``u_slice2`` and ``u_slice3``;
       setup +5.0 ps, hold at FF +3.7 ps
   * - slice budgets (``make check-budgets``)
     - **fails**: 52 pins at SS in each mode over their latest arrival, 2 at FF over their load
   * - four-state simulation, scan shift and capture on the routed netlists, floorplan, scan
       and SLVT targets, and the failing case of each project check
     - pass

The DRC ``tool:`` row was read against this run's deck report: 7,945 M4.W.3 and 28 M4.S.2
markers in the 308 windows that the deck ran, and a scratch script placed every one inside one
of the 32 bitmap macro outlines, from the slice DEF and the slices' placement at the top.

Recovery, against release run 060
---------------------------------

.. list-table:: Hold buffers by stage (each slice, and the top)
   :header-rows: 1

   * - Stage and mode
     - Slice, run 060
     - Slice, run 062
     - Top, run 060
     - Top, run 062
   * - tree, ``func``
     - 152
     - 102
     - 1,874
     - 2,411 (24 removed again)
   * - tree, ``shift``
     - 2,634
     - 9
     - 4,994
     - 554
   * - tree, ``mbist``
     - 0
     - 0
     - 0
     - 15
   * - global route
     - 3
     - 196
     - 182
     - 84
   * - hold ECO
     - 0
     - 9
     - 55
     - 78
   * - in the final layout
     - 2,776
     - 316
     - 6,984
     - 3,118

The whole design holds 4 x 316 + 3,118 = 4,382 hold buffers, 24% of run 060's 18,088. By path
class the top's are 1,012 from input ports (733 on ``key_data``), 875 between scan flops, 160
into slice inputs, 12 from slice outputs and 1,059 functional; the slice's 142 from input ports,
97 between scan flops and 77 functional.

.. list-table:: Cells, threshold voltages and power
   :header-rows: 1

   * - Figure
     - Run 060
     - Run 062
   * - slice: placed cells, cell area
     - 17,228, 2,501.3 um2
     - 14,866, 2,332.6 um2
   * - slice: RVT / LVT / SLVT
     - 5,564 / 11,517 / 147
     - 12,734 / 2,098 / 34
   * - slice: ``power_mw``, of it standard cells, leakage
     - 55.30, 6.03, 1.052
     - 55.24, 5.97, 1.037
   * - top: placed cells, cell area
     - 48,779, 7,085.3 um2
     - 44,892, 6,801.2 um2
   * - top: RVT / LVT / SLVT
     - 15,411 / 32,349 / 1,019
     - 37,836 / 5,978 / 1,078
   * - top: ``power_mw``, of it standard cells, leakage
     - 290.20, 19.63, 1.097
     - 289.09, 18.76, 1.071
   * - whole design: placed cells
     - 117,691
     - 104,356
   * - whole design: standard-cell power
     - 43.74 mW
     - 42.64 mW

Power is sign-off's, on the bench's ``test=workload`` run, in ``func`` at TT. The macros take
49.27 mW of each slice and 270.33 mW at the top (the four slices and eight search macros), and
their views' own leakage (1.031 mW a level) is most of each leakage figure, so the standard
cells' leakage fell from about 21 to 6 uW in a slice. The threshold-voltage stage kept 9,594 swaps
in the slice and 26,650 at the top, with setup at SS at +5.0 and +5.1 ps after it.

Flat hold at SS
---------------

The report lists the five worst of the nine paths. They run from ``rs_index`` flops of the east
pair (``u_slice2`` bits 5 and 6, ``u_slice3`` bits 4 to 6) straight into the T17 flops of the top
beside the slice pins, with no cell of the top between them::

   flat timing func SS: FAIL setup_ps 5.0 ... hold_ps -3.5 hold_tns_ps -11.3 hold_violations 9
   u_slice3/rs_index[5]$_SDFF_PN0_/CLK   922.9   (slice pin at 667.1)
   index_t17[29]$_DFF_P_/D              1043.6   data arrival, required 1047.1

The top times these paths through the slice's view, whose clock-to-output arc is the late path
through the slice's latest clock: 479 to 483 ps from ``clk`` to ``rs_index[5]`` at SS, where the
flat path takes 376.5 ps with the early derate (partly since the flop is clocked about 40 ps
before the slice's latest register).
The hold ECO took the slices' arcs at 0.84, which left 404 ps; 0.76 leaves 365.6 ps, 11 ps
under the flat figure. The boundary report read the worst of these paths at +61.2 ps through
the view.

Slice budgets
-------------

At SS the lookup and maintenance inputs reached the pins up to 696.1 ps (``lk_*``) and
700.6 ps (``mt_*``) after the slices' registers were clocked, and ``rst_n`` 683.6 ps, against
680 ps. The top's path to ``u_slice3/lk_interval[6]`` shows the cause. Its five spine repeaters
were LVT and SLVT after the setup ECO, with the pin reached 1574.4 ps after the clock edge, and
the threshold-voltage stage took them to RVT and LVT, reaching the pin at 1668.0 ps. The stage
judges setup at a slice pin by the view's check, which allowed 709.2 ps at that pin (required
at 1681.1 ps, with the slice's registers clocked at 971.9 ps), since the slice's own path from
the pin to its T11 flop is short. The earliest arrivals (66.8 ps at FF
against 30 ps) and ``scan_en`` in ``shift`` (5,993 ps against 6,070 ps) are inside their budgets.

Two return outputs, ``mt_rvalid`` of ``u_slice0`` and ``u_slice1``, were loaded with 28.3 fF at FF
against 25 fF (24.7 fF at SS). The top's ``repair_design`` does not buffer a net that a block
drives: with the limit in the view, it found both violations and inserted nothing.

Fixes on main after this run, not yet run in a release
------------------------------------------------------

* The threshold-voltage stage keeps every cell before a slice input as it is (762 cells before
  392 pins). It was run again so on this run's setup-ECO database with this run's views, in a
  scratch folder. It kept 26,319 swaps (26,650 in the run), with setup +5.1 ps at SS and hold
  +3.4 ps at FF in every mode (+6.2 ps in the run). The budget report on that database, in ``func`` without the
  fill, read no pin outside its budget: ``lk_*`` at 678.8 ps (``u_slice2/lk_interval[10]``),
  ``mt_*`` inputs at 660.1 ps and ``rst_n`` at 622.4 ps at SS. The lookup inputs thus sit 1.2 ps
  inside the budget on the top's own repair alone, which does not aim at the budget, and a
  later route can take them over it.
* The slice's output load budget is 32 fF on the result and return outputs, over the 28.3 fF
  that the top gives, and the views carry each output's load budget as its capacitance limit,
  so the top's sign-off reports a load over budget.
* The hold ECO takes the slices' arcs at 0.76. Its ``func`` session alone, run again on this
  run's routed database in the scratch folder, read -45.6 ps of hold before (-21.3 ps at 0.84),
  added 173 cells (82 at 0.84) and read +6.1 ps after them. The level was not routed again, and
  neither sign-off nor flat timing has read that database.

A first try that raised the views' setup checks at the spine inputs to the 680 ps budget was
dropped: the top's setup check takes the capture clock at the slice pin with its early derate,
about 40 ps before the midpoint to which the budgets refer, and the setup-ECO database read
-39.5 ps at SS with it before any swap.

Pictures
--------

The pictures in runs/ stay those of release run 060, the signed-off state. This run's
pictures were not made.
