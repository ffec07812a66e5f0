058: the first release run
==========================

``make signoff`` was run on a clean checkout of commit 5730b27 in an empty build folder. It built
the slice and then the top from synthesis to GDS and views, ran ``signoff`` on both, and ran the
project's checks. The top carried every fix committed since run 054 and none of them had been
routed before: a tie cell for each constant pin, slew repair after the route stage's setup repair,
the spine flops balanced 14 ps later, the guarded late-branch moves and the slices' hold checks
taken 1.3 times as long in the hold ECO. The whole run took 4 hours 16 minutes (slice views
36 minutes, top views 3 hours 11 minutes, top sign-off 25 minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (29 passed), the figures of run 056 to the tenth of a picosecond
   * - ``acl_top`` sign-off
     - SIGNOFF FAIL: ``clocks`` and ``levels`` fail only because their pending rows had nothing
       left under them, ``electrical`` open on 10 pins at FF, ``drc`` open on its ``tool:`` row
   * - flat timing
     - setup passes in every mode (+5.5 ps); hold at FF passes (+1.0 ps); hold at SS -4.4 ps
   * - four-state simulation, scan shift and capture on the routed netlists, floorplan, scan
       and SLVT targets, and the failing case of each
     - pass

Port skew at SS, open since run 054, now passes with room: the result flops sit 22.7 ps from the
registers' mean at SS and 39.4 ps at FF, against 44.4 ps (58.9 ps at SS in run 054). The tie
nets and the east pair's input nets pass at every corner, and every slice input has an edge of at
most 92.5 ps at SS. ``levels`` reads the slice's own sign-off as PASS.

The top on its way
------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 054
     - Run 058
   * - Placement, setup and cells
     - +8.2 ps, 38,842
     - +8.1 ps, 39,784
   * - Hold buffers after the tree: func / shift / mbist
     - 2,342 / 5,430 / 1
     - 1,874 / 4,994 / 0
   * - Setup at global route, before and after repair
     - -77.4 / -9.6 ps
     - -70.2 / +0.7 ps
   * - Detailed routing
     - 0 violations
     - 0 violations, 41 minutes
   * - Hold ECO (worst hold before, buffers)
     - func -7.3 ps, 18 buffers
     - func +3.3 ps, 4 buffers; shift and mbist untouched
   * - Setup on extracted parasitics, before and after the setup ECO
     - 0.0 / +5.0 ps (10 swaps)
     - -36.0 / +5.4 ps (35 swaps)
   * - Routed cells
     - 48,772
     - 48,727

The tree stage moved no late branch this time, and the tighter tree took 468 hold buffers off
func and 436 off shift. The setup ECO met a larger step from global-route to extracted
parasitics than before. Its worst path ran from ``u_maint.bus_op[0][18]`` through a 47-load
repeater and a 70.6 ps wire into the staging registers, which sit behind the staging beat gates::

   place14792/Y (BUFx5_ASAP7_75t_L)   47 loads  45.8 fF
   place14791/A                       wire 70.6 ps
   u_maint.hold_word[44]/D            -45.0 ps at SS (route database, extracted)

A trial of the ECO's swaps on the route database took it from -45.0 to +5.1 ps with 39 swaps,
and the stage itself gave +5.4 ps.

What failed, and the fixes
--------------------------

**Slew at FF.** Sign-off found 10 pins over the 320 ps limit at FF and none at SS::

   fail slew/func/FF: 10 pins over; worst _40962_/B 0.3315 ns (at most 0.32)

Nine of them are on one net of the search region: ``place14922``, a BUFx10 driving the B inputs
of 44 OAI21 cells, loaded with 57.0 fF at SS and 81.7 fF at FF, since the cells' input pins are
1.6 times as large at FF. The route stage repairs with a 20% margin on global-route parasitics,
which kept this net inside its limit; once extracted it is not. A threshold-voltage swap of the
driver gained only 2.3 ps. ``repair_design`` on the extracted parasitics of the final database
found exactly the two nets and cleared every pin with two buffers. The hold ECO stage now counts
slew and capacitance violations on its extracted parasitics at SS, FF and TT and repairs them,
with a 5% margin, before its hold repair, and a mode with either is routed again (commit 51f371e).

**Flat hold at SS.** Five return paths from ``u_slice1``'s ``mt_rdata`` outputs into
``return_data_t17`` miss hold by up to 4.4 ps in every mode at SS, where the top's own run reads
+9.6 ps::

   u_slice1/mt_rdata[17]$_SDFF_PN0_/CLK    875.5
   u_slice1/mt_rdata[17] (pin)             973.1
   return_data_t17[17]$_DFF_P_/D          1030.5   required 1034.9   slack -4.4

From the slice's ``clk`` pin (647.2 ps) to its ``mt_rdata[17]`` pin the flat path takes 325.9 ps
with the 0.95 early derate. The slice's view gives the same arc about 380 ps at SS, which the
hold ECO took at 0.89 (338 ps). The view's arc is thus 14% longer than the flat path, against
6% in run 048. The hold ECO now derates the slices' arcs to 0.84 (commit 51f371e). Why the view
of this slice overstates the arc this much has not been found.

The hold at FF, which missed by 2.7 ps in run 054 on ``mt_data[29]`` into the slices, passes
at +1.0 ps with the slices' hold checks taken 1.3 times as long.

Both fixes change only the hold ECO stage. The slice's ECO stages ran again with them and left
its views unchanged byte for byte, so the top's stages up to routing stand, and the same build
folder was taken on from the hold ECO with commit 51f371e (run 059).
