053: slice with driven inputs and the hold ECO stage
=====================================================

The slice was built again from scan insertion with the fixes of run 051 (commit 6da2564): each
input is driven by a BUFx2 with 19 fF of spine wire, which gives a 147 ps edge at SS, the views
are written at the bare 150 ps edge, and repair keeps 20% margin to the slew limit. The hold ECO
stage (commit 9bd5bf3) repaired to 10 ps in each mode. Sign-off failed two checks, and every
other check passed, ``sdc`` and ``electrical`` among them::

   FAIL  clocks       12 of 15 items passed
         fail slew/func/TT: 113.52 ps (at most 60), g_decode[1].u_decoder.code[59]$_DFF_P_/CLK;
              6 of 2492 pins over
   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M2: 1 in routing/violations.txt:
              g_field[2].g_word[0].u_bitmap.addr[5] and inst:g_field[3].g_word[0].u_bitmap.u_macro
   SIGNOFF FAIL acl_slice (not signed off): 26 passed; failed: routing, clocks

Func hold read +5.8 ps at SS and FF after routing, under the ECO's 10 ps, so the stage added
three hold buffers on bitmap macro address inputs and reached +10.5 ps. The router then ended
its 64 passes with one M2 spacing violation between a new buffer's net and the macro's pin.

The clock slew was first put down to the ECO stage, which in this run let the legalizer move
cells beside its buffers. A scratch rebuild of the ECO stage with every other cell locked
(commit 7de7f2b) gave the same 113.52 ps on the same pin, and the stage figures show where it
came from: the worst clock-pin slew at TT read 47.8 ps after the tree and 107.9 ps after
detailed routing, before the ECO stage. The tree put six flops (``g_decode[1].u_decoder.code``
bits 57 to 62, ``index_t15[28]`` and ``return_data_t15[2]``) on the leaf net of
``clkbuf_leaf_89_clk_regs`` 37 um east of the buffer, beside flops of its own cluster, and the
routed wire to them gives the 113 ps edge. That is a fault of the tree's clustering, still open.

In the scratch rebuild sign-off's ``routing`` check passed: the router's one marker at the macro
pin is not a violation of the rules that sign-off reads. The slice now repairs hold to 15 ps at
global route (commit 9b986ae), so that the ECO stage finds nothing to do there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 045
     - Run 053
   * - Setup at SS
     - +5.0 ps
     - +7.4 ps
   * - Hold at FF
     - +14.4 ps
     - +10.5 ps
   * - Slew at the worst input pin (func, SS)
     - driver BUFx2 at the pin
     - 147 ps from the driver and its wire load, within 320
   * - Clock pins over 60 ps at TT
     - 0
     - 6 (113.5 ps), from the tree's clustering
   * - Routing violations
     - 0
     - 1, from the ECO stage
   * - Cells / SLVT
     - 17,377 / 0.5%
     - 17,222 / 1.1%
   * - Mutants killed (all, control)
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
