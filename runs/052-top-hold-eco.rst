052: hold ECO stage on the routed top of run 048
=================================================

Run 048 left hold open at the top: -7.8 ps at FF in func and mbist, and -17.2 ps at SS in
shift on the APB inputs into ``u_control.command``. The route stage repairs hold in func alone,
at global-route parasitics, with 10 ps of margin, and the test modes are repaired only after the
tree, at placement parasitics. Flat timing of runs 045 and 048 read hold worse than the top's own
run: 3.6 ps on paths inside the top (shift, ``u_control.command[17]``) and about 17 ps on the
return data launched inside a slice, where the top's clock reached the T17 flops 153 ps after
the slice's ``mt_rdata`` flops and only 142 ps of data lay between them::

   u_slice0/mt_rdata[18]$_SDFF_PN0_/CLK     868.2 (flat, SS)
   return_data_t17[18]$_DFF_P_/D           1010.2
   return_data_t17[18]$_DFF_P_/CLK         1021.6
   slack                                    -21.5

A new stage, ``eco_hold``, repairs hold on extracted parasitics at SS and FF in each mode, one
mode a session, on the routed database. It locks every existing cell while the new buffers are
legalized, destroys the wires of the nets whose pins changed, and routes them again. It repairs
to 10 ps, with the slices' arcs derated early to 0.89 instead of 0.95 (6% of the 276 ps of a
slice's clock-to-output path), from the two gaps above.

The stage was tried in shift on the routed database of run 048, in a scratch folder on six
threads (68 minutes, most of it in detailed routing)::

   eco_hold: shift worst hold -17.7 ps at SS and FF before
   [INFO RSZ-0046] Found 287 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 275 hold buffers.
   eco_hold: shift added 275 cells and routes 849 nets again
   eco_hold: shift leaves 0 routing violations
   eco_hold: shift worst hold 5.1 ps at SS and FF after, 275 cells added

.. list-table::
   :header-rows: 1

   * - Shift, run 048
     - Before
     - After the stage
   * - Hold at SS
     - -17.7 ps
     - +5.1 ps
   * - Hold at FF
     - -7.8 ps
     - +8.5 ps
   * - Hold at TT
     - -4.0 ps
     - +10.3 ps
   * - Hold buffers added
     -
     - 275 on 287 endpoints

The stage ends 5 ps short of its 10 ps target, since the repair sees the new nets at estimated
parasitics. The figures of this trial are the stage's own, with the derated slices; sign-off did
not run on its database, and func and mbist were not tried here.

Its first version let the legalizer move the cells beside new buffers, so that their nets, clock
nets among them, were routed again. The version above keeps every other cell in place. The six
slow clock pins of the slice of run 053 were first put down to that, wrongly: they were slow
before the ECO stage ran (see the record of run 053). On that slice the router left one M2
spacing marker between a hold buffer's net and a bitmap macro pin after 64 passes, and the
stage's retry, which routes the nets of such a marker once more, did not find the net by the
reported name until commit 7de7f2b.
