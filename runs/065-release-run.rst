065: the third release run of release 1.1
=========================================

``make signoff SIGNOFF_ARGS=--record`` was run on a clean clone of commit c5bb305 in an empty
build folder, with 12 threads a stage. Against run 063 it carries three fixes: the setup ECO takes
back every threshold-voltage swap on a hold path under 4 ps and holds each slice input to its
680 ps budget less 5 ps with a max delay (commit 10c9b9f), and the top's clock tree pads the
spine leaves of the result registers last, to the key registers' mean arrival less 10 ps (commit
c5bb305, runs/064-result-clock-trials.rst). The final stage also reads its constraints again
after the extracted parasitics, which changes only its own report (commit 3b8e403). The pending
rows of the items that these fix were taken out ahead of the run. The clone lay beside the
locked limits, so ``lock`` ran at both levels. The whole run took 6 hours 0 minutes (slice views
51 minutes, top views 4 hours 18 minutes, top sign-off 35 minutes, flat timing and its failing
case 15 minutes), and every step of it passed. Both sign-off runs recorded their figures in runs/signoff.csv.

Release 1.1 is cut from this run. The slice signs off again, and the top's sign-off is open only
on the DRC ``tool:`` row of release 1.0. Flat timing passes in every mode at SS and FF, and the
budget check finds no slice pin outside its budget.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (28 passed): setup +5.0 ps at SS, hold +3.8 ps at FF, IR 0.27% / 0.23%
   * - ``acl_top`` sign-off
     - SIGNOFF OPEN (28 passed; open ``drc`` on its ``tool:`` row): setup +5.0 ps at SS, hold
       +3.2 ps at FF and +14.7 ps at SS, port skew 29.9 ps at SS (``res_error``) and 31.8 ps at FF
       (``res_tag[9]``) against 44.4 ps, worst slew 293.0 ps against 320 ps, IR 1.08% / 1.10%
   * - flat timing
     - pass in every mode at SS and FF: setup +5.0 ps at SS, hold +15.9 ps at SS in ``func``,
       +3.1 ps at SS in ``shift`` (``u_control.command[0]`` from ``apb_pwdata[0]``) and +3.8 ps at
       FF (``u_slice3/rule_word_t14[602]``)
   * - slice budgets (``make check-budgets``)
     - pass: no pin outside its budget at SS and FF in any mode; ``lk_*`` 664.3 ps and
       ``mt_*`` 668.0 ps at SS (run 063: 684.9 ps), earliest 146.4 ps; largest output load
       25.7 fF against 32 fF
   * - four-state simulation, scan shift and capture on the routed netlists, floorplan, scan
       and SLVT targets, and the failing case of each project check
     - pass

The DRC ``tool:`` row was read against this run's deck report: 7,945 M4.W.3 and 28 M4.S.2
markers, and the scratch script of run 062 placed every one inside one of the 32 bitmap macro
outlines.

What the fixes did
------------------

The clock tree built the result leaves as in trial C of run 064, on the same placement::

   cts: 116 key registers at 732.2 ps, a delay buffer ahead of a result leaf adds 17.4 ps
   cts: spine_clock_leaf_24 at 735.7 ps for a target of 732.2, 3 delay buffers
   cts: spine_clock_leaf_25 at 734.7 ps for a target of 732.2, 3 delay buffers
   cts: spine_clock_leaf_26 at 729.7 ps for a target of 732.2, 3 delay buffers

At sign-off ``res_error`` sits 29.9 ps ahead of the mean at SS (14.8 ps after it in run 063) and
``res_tag[9]`` 31.8 ps after it at FF (``res_error`` 50.5 ps in run 063), as run 064 predicted
(20 to 28 ps ahead at SS, 28 to 33 ps after at FF). The paths into the result registers from the
core reset synchronizer, +16.9 ps at SS in run 063, now have a capture clock about 30 ps earlier
at SS (estimated from the leaves' arrivals) and pass; the top's worst setup path at SS is
elsewhere (+5.0 ps into ``u_search.g_field[3].u_field.level4_uncorrectable_t8``).

The setup ECO went from -33.4 ps to +5.5 ps at SS. It first held 348 slice inputs to their
budget less 5 ps (the views allowed up to 66.0 ps more) and then took back seven of its swaps to
SLVT on hold paths under 4 ps, among them ``g_register[10].code[20]`` and ``g_register[5].code[0]``
of run 063::

   eco: u_search.g_field\[0\].u_field.u_boundary.g_register\[10\].code\[20\]$_DFF_P_ back from SDFHx1_ASAP7_75t_SL to SDFHx1_ASAP7_75t_R for hold

Hold after the ECO stayed at +10.5 ps at SS and +3.2 ps at FF, and the maintenance inputs came to
668.0 ps at SS against their 680 ps budget.

Recovery, against release run 060
---------------------------------

Read with ``flow/checks/recovery_figures.sh`` on this run's build folder.

.. list-table:: Cells, hold buffers, threshold voltages and power
   :header-rows: 1

   * - Figure
     - Run 060
     - Run 065
   * - slice: placed cells, hold buffers
     - 17,228, 2,776
     - 14,805, 263
   * - slice: RVT / LVT / SLVT
     - 5,564 / 11,517 / 147
     - 12,627 / 2,147 / 31
   * - slice: ``power_mw``, leakage
     - 55.30, 1.052
     - 55.24, 1.037
   * - top: placed cells, hold buffers
     - 48,779, 6,984
     - 44,912, 3,082
   * - top: RVT / LVT / SLVT
     - 15,411 / 32,349 / 1,019
     - 37,758 / 6,247 / 907
   * - top: ``power_mw``, leakage
     - 290.20, 1.097
     - 289.26, 1.068
   * - whole design: placed cells, hold buffers
     - 117,691, 18,088
     - 104,132, 4,134

.. list-table:: Hold buffers by stage, run 065
   :header-rows: 1

   * - Stage and mode
     - Slice (each)
     - Top
   * - tree, ``func``
     - 113
     - 2,085
   * - tree, ``shift``
     - 11
     - 606
   * - tree, ``mbist``
     - 0
     - 7
   * - global route, ``func``
     - 59
     - 160
   * - hold ECO, ``func``
     - 80
     - 256
   * - hold ECO, ``shift`` and ``mbist``
     - 0
     - 0
   * - removed again by later repair
     - 0
     - 32
   * - in the final layout
     - 263
     - 3,082

By path class the top's hold buffers are 1,028 on input ports (750 on ``key_data``), 154 on
slice outputs, 136 into slice inputs, 864 on scan paths and 900 functional, and the slice's 74 on
input ports, 116 on scan paths and 73 functional. The whole design holds 4,134 hold buffers,
23% of run 060's 18,088.

Pictures
--------

The pictures in runs/ are those of this run, made with ``make pictures`` on its build folder.
