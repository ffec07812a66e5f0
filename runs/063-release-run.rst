063: the second release run of release 1.1
==========================================

``make signoff SIGNOFF_ARGS=--record`` was run on a clean clone of commit b3bfe8d in an empty
build folder, with 12 threads a stage. Against run 062 it carries the fixes of commit 8994fea:
the threshold-voltage stage keeps the cells before slice inputs, the slice's result and return
outputs have a load budget of 32 fF which the views carry as ``max_capacitance``, and the hold
ECO derates the slices' arcs to 0.76. The clone lay beside the locked limits, so ``lock`` ran
at both levels. The whole run took 5 hours 31 minutes (slice views 56 minutes, top views 3 hours 42 minutes,
top sign-off 36 minutes). Both sign-off runs recorded their figures in runs/signoff.csv.

Release 1.1 is not cut from this run. The slice signs off again. The top fails sign-off on two
checks: hold on two scan paths that the setup ECO made faster, and port skew at FF on one result
register. Flat timing fails on the same two scan paths alone, while the slice output paths that
failed flat hold in run 062 now pass. The budget check fails on six maintenance inputs. The
hold miss and the budgets have a fix on main that was tried on this run's database; the skew
miss has a diagnosis but no fix yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (28 passed): setup +5.0 ps at SS, hold +3.8 ps at FF, IR 0.27% / 0.23%
   * - ``acl_top`` sign-off
     - SIGNOFF FAIL (26 passed; failed ``slack`` and ``clocks``; open ``drc`` on its
       ``tool:`` row): hold -4.4 ps at SS and -3.5 ps at FF in every mode on the scan path into
       ``u_search.g_field[0].u_field.value[0][37]``, port skew 50.5 ps at FF against 44.4 ps on
       ``res_error`` (14.8 ps at SS); setup +3.2 ps at SS, worst slew 297.1 ps against 320 ps,
       IR 1.11% / 1.10%
   * - flat timing
     - **fails** hold in every mode on the same scan paths alone: -4.4 ps at SS (1
       endpoint), -3.5 ps at FF (2 endpoints); setup +5.0 ps. The paths from the east pair's
       ``rs_index`` outputs into the T17 flops, -3.5 ps in run 062, are no longer among the five
       worst hold paths at SS, the fifth of which has +21.4 ps
   * - slice budgets (``make check-budgets``)
     - **fails**: 6 maintenance inputs at SS in each mode over 680 ps (``mt_*`` up to 684.9 ps
       at ``u_slice3/mt_op[2]``); ``lk_*`` 664.3 ps, ``rst_n`` 589.0 ps; every output load
       inside 32 fF (25.7 fF at worst)
   * - four-state simulation, scan shift and capture on the routed netlists, floorplan, scan
       and SLVT targets, and the failing case of each project check
     - pass

The DRC ``tool:`` row was read against this run's deck report: 7,945 M4.W.3 and 28 M4.S.2
markers in the 308 windows that the deck ran, and the scratch script of run 062 placed every one
inside one of the 32 bitmap macro outlines.

Hold after the setup ECO
------------------------

The setup ECO swaps cells to a faster threshold voltage on the routed database, and its repair
does not guard hold. It made 57 swaps, two of them boundary register flops of the search region
(``g_register[10].code[20]`` of field 0 and ``g_register[5].code[0]`` of field 1) from RVT to
SLVT for their functional paths. Each of them also drives the SI pin of the next flop on its
chain, and those scan paths lost their hold margin::

   eco_before: setup_SS_ps -15.0 hold_SS_ps 8.2 hold_FF_ps 3.1 hold_TT_ps 5.3
   eco:        setup_SS_ps 5.2   hold_SS_ps -4.4 hold_FF_ps -3.5 hold_TT_ps -2.2

   g_register[10].code[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)  67.0  967.0
   u_field.value[0][37]$_DFF_P_/SI                                 967.3   arrival, required 971.7

The threshold-voltage stage after it keeps hold where it finds it, and the final database read
-4.4 ps at SS and -3.5 ps at FF in ``func``.

The ECO now puts back every swapped cell on a hold path under 4 ps, sets it untouchable and
repairs again. Run again so on this run's hold-ECO database in a scratch folder, it took both
flops back and kept setup at +5.2 ps at SS, with hold at +8.2 ps at SS, +3.1 ps at FF and
+5.3 ps at TT, as before the ECO.

Slice budgets
-------------

The threshold-voltage stage kept the 743 cells before the 392 slice inputs, and the lookup
inputs stayed at 664.3 ps. Six maintenance inputs of ``u_slice3`` reached their pins up to
684.9 ps after the slice's registers were clocked, in every mode, which the top's routing and
its repairs gave them: they aimed at the views' setup checks, which allowed up to 65.6 ps more
than the budget at some pins of this run's views. The loads now sit inside their 32 fF (25.7 fF
on ``u_slice2/mt_rce`` at FF).

The setup ECO now gives each slice input whose view check allows more than the 680 ps budget
less 5 ps a max delay that takes the excess off its required time (348 of the 1,396 inputs in
this run). The excess counts from the midpoint of the early and late clock at the slice's clk
pin plus the view's mean insertion delay, which is how the budget report measures it. On run
062's hold-ECO database it held the lookup inputs, then 678.8 ps, to the budget with 29 swaps.
On this run's hold-ECO database, with the hold guard above, the ECO's 57 swaps left the
maintenance inputs at 669.5 ps and the lookup inputs at 664.3 ps in ``func``, with no pin outside
its budget at SS or FF. No release run has built either change yet.

Port skew at FF
---------------

``res_error``'s register hangs alone on ``spine_clock_leaf_26``, the easternmost leaf of the
spine's clock. The tree pads each leaf's delay chain to a target on the mean of SS and FF, where
this leaf came to 740.6 ps for 740.0 with 5 delay buffers behind 692.5 ps of trunk, while the
leaves to its west, with 4 to 32 delay buffers, came to 712 to 740 ps. At sign-off the register sits
14.8 ps from the mean of the port registers at SS, 36.1 ps at TT and 50.5 ps at FF, against
44.4 ps; in run 062 it was 29.6 ps at FF. The cause, found after this run, is the padding's
step rather than the corner: the search region came 26 ps short of its target and the key
registers with it, while this leaf reached it (runs/064-result-clock-trials.rst).

Final stage report
------------------

The slice's final stage reported setup at SS as -16.6 ps (TNS -348.5 ps) where the
threshold-voltage stage and sign-off read +5.0 ps. The stage read its constraints before the
extracted parasitics, so the port delays referred to a register clock pin chosen on placement
estimates, 58 ps later than the mean on the extracted wires. It now reads them again after the
parasitics, and on this run's final database that gives +5.0 ps. Only the stage's report was
wrong; the layout and sign-off are not affected.

Recovery, against release run 060
---------------------------------

.. list-table:: Cells, hold buffers, threshold voltages and power
   :header-rows: 1

   * - Figure
     - Run 060
     - Run 062
     - Run 063
   * - slice: placed cells, hold buffers
     - 17,228, 2,776
     - 14,866, 316
     - 14,805, 263
   * - slice: RVT / LVT / SLVT
     - 5,564 / 11,517 / 147
     - 12,734 / 2,098 / 34
     - 12,627 / 2,147 / 31
   * - slice: ``power_mw``, leakage
     - 55.30, 1.052
     - 55.24, 1.037
     - 55.24, 1.037
   * - top: placed cells, hold buffers
     - 48,779, 6,984
     - 44,892, 3,118
     - 44,955, 3,121
   * - top: RVT / LVT / SLVT
     - 15,411 / 32,349 / 1,019
     - 37,836 / 5,978 / 1,078
     - 37,839 / 6,248 / 868
   * - top: ``power_mw``, leakage
     - 290.20, 1.097
     - 289.09, 1.071
     - 289.28, 1.067
   * - whole design: placed cells, hold buffers
     - 117,691, 18,088
     - 104,356, 4,382
     - 104,175, 4,173

The top's hold ECO added 273 buffers in ``func`` (77 in run 062), most of them on the paths
from the slices' ``rs_*`` outputs into the T17 flops, which it now times with the slices' arcs
at 0.76: 148 hold buffers now sit on nets that a slice drives (12 in run 062).

Pictures
--------

The pictures in runs/ stay those of release run 060, the signed-off state. This run's
pictures were made in a scratch folder and not committed.
