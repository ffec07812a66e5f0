061: trials of the recovery flow
================================

Run 061 built the slice of the recovery flow from a clean clone to its sign-off, and the top
from synthesis through placement, the clock tree and routing with run 060's slice views, in a
second clone, to judge the top's changes at each stage before a release run. Both clones were
taken on again as the flow changed (commits d85bf25 to 30b7daf); each rebuild started from the
first stage whose inputs changed, except that the placed databases were kept where only a
setting that placement does not read had changed (``make -o .../place.odb``).

Three faults were found and fixed on the way.

* Slice budgets. With the lookup and maintenance inputs allowed to reach the pin as early as
  10 ps at FF, the slice's T11 flops missed hold by up to 4.5 ps on extracted parasitics
  (``op_code_t11[0]``, ``interval_t11[18]`` and 71 more), and the func pass of the hold ECO left
  them (RSZ-0064, 3 buffers) because setup at SS had no room. The shift pass, which does not see
  func setup, then buffered 75 of them. The earliest arrival is now 30 ps, which the top must
  deliver (commit 4792abd).
* Delay cells. With the RVT delay cells free for hold repair, the resizer took HB4xp67 for every
  fix, and the top's func pass after the tree found 847 endpoints and inserted 5 buffers
  (RSZ-0064). With BUFx2 alone it inserted 2,008 (commit 9a2df9a).
* Hold ECO. A flop that slew repair took from SDFHx1 to SDFHx2 overlapped a tap cell because it
  stayed locked while the new buffers were legalized (DPL-0033). Resized cells now move with the
  new buffers (commit e18753a).

The hold ECO's first form routed the slice twice, once after ``func`` (5 cells) and once after
``shift`` (75 cells). Its sessions now repair on the routed parasitics, with global-route
estimates for the nets that an earlier session changed, and the last session routes the level
once. On the slice of the first trial that gave one route and +3.3 ps of hold in every mode after
it (commit 8f6162a).

The slice
---------

.. list-table:: acl_slice, run 060 against the last trial of run 061
   :header-rows: 1

   * - Stage
     - Run 060
     - Run 061
   * - hold buffers after the tree, ``func`` / ``shift``
     - 152 / 2,634
     - 102 / 9
   * - hold buffers at global route
     - 3
     - 196
   * - hold buffers in the hold ECO
     - 0
     - 2, one route of the level
   * - hold buffers in the final layout
     - 2,776
     - 309
   * - placed cells
     - 17,228
     - 14,856
   * - cell area
     - 2,501.3 um2
     - 2,331.7 um2
   * - LVT / RVT / SLVT cells
     - 11,517 / 5,564 / 147
     - 2,048 / 12,772 / 36
   * - setup at SS before the setup ECO, extracted
     - -1.6 ps
     - -20.8 ps
   * - setup at SS after the setup ECO
     - +5.3 ps
     - +5.4 ps
   * - hold after the hold ECO, worst of SS and FF, every mode
     - +14.1 ps
     - +4.4 ps

The threshold-voltage stage took 9,581 LVT cells to RVT and 73 SLVT cells to LVT, and gave back
1,022 swaps that a path needed. Its checks in ``shift`` and ``mbist`` took nothing back::

   vt: func after, setup/hold ps: SS 5.1/31.4 FF 140.6/4.2 TT 95.9/15.8
   vt: func keeps 9654 swaps, 1022 taken back
   vt: shift keeps 9654 swaps, 0 taken back

Of the 309 hold buffers, 142 sit on input paths (``lk_interval`` 60, ``mt_data`` 45), 93 on scan
links and 74 on other functional paths. The global-route repair put in most of them (196 at a
5 ps margin). Setup at extraction was 20.8 ps worse than run 060's on a path from
``op_code_t11[0]`` through the maintenance address mux to a bitmap macro, and the setup ECO's
threshold-voltage swaps took it to +5.4 ps.

The top with run 060's slice views
----------------------------------

The top's own changes were judged after the tree with the old slice views. The ``shift`` pass
found 568 endpoints under its margin and inserted 582 hold buffers, against 4,994 in run 060,
with the flops behind the test clock mux kept together in each chain (17,918 um of chain wire
against 17,641 um). The ``func`` pass inserted 2,008 at 11 ps, where run 060 took 1,874 at
10 ps; 808 of run 060's sat on ``key_data``, whose ports keep the 0 ps minimum input delay of the
specification.

``scan_en`` now reaches the slices through a net of its own behind the port buffer. Timed on the
placed tree in ``shift`` at SS it arrives at ``u_slice3`` 895 ps after the port, against
3,488 ps in run 060, or about 5.99 ns after the slice's registers are clocked, inside the
6.07 ns at the pin. Six hold buffers at the port, which serve the top's own scan-enable tree,
take about 200 ps of that.

.. list-table:: acl_top cells by stage, run 060 against run 061 with run 060's slice views
   :header-rows: 1

   * - Stage
     - Run 060
     - Run 061
   * - after the tree, ``func`` / ``shift`` / ``mbist`` passes
     - 43,320 / 48,662 / 48,526
     - 43,455 / 44,390 / 44,374
   * - global route, repaired
     - 48,723
     - 44,482
   * - hold buffers at global route
     - 182
     - 96

The top routed with no violation in 68 minutes, with 96 hold buffers from the global-route
repair. On its extracted parasitics it read -23.7 ps of setup at SS (TNS -119.6 ps) and -34.9 ps
of hold, which the hold ECO's ``func`` session took to +4.1 ps with 156 hold buffers and 2 slew
buffers, from 79 endpoints. The ``shift`` session read -3.6 ps before its repair and +4.1 ps
after it with no cell added, and its repair found no violation: it ran on the global-route
estimate of the nets that the ``func`` session had changed, and the resizer's own estimate of
them differs from the one the session reports. The ``mbist`` session read the same and routed the
level once, with no violation, in 42 minutes. On the final layout every mode reads +2.0 ps of
hold, so the -3.6 ps was an estimate of the changed nets, not a miss that the repair passed
over. The route left 8 pins of one net over their slew limit at FF (up to 327.2 ps against
320 ps), which no later session repairs; the hold ECO's slew margin is now 10%, since these pins
moved by 7% or more in the route.

The setup ECO then took setup at SS from -29.9 ps (TNS -232.5 ps) to +5.1 ps with
threshold-voltage swaps alone. The top's run ended there, at the end of the session, before its
threshold-voltage stage and its sign-off; nothing of it rests on the new slice.
