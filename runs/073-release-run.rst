073: release run of release 1.2
===============================

``make signoff SIGNOFF_ARGS=--record`` was run on a clean clone of commit ae47b35, with 12 threads
a stage, in the build folder of run 069 (runs/069-release-run.rst). Run 069 had built both levels
from the RTL to GDS and views in an empty folder from a clean clone of 944c06c. The commits
between them change the synthesis stamp, the top's capture pattern, the order of the release
run's steps and documents, and no RTL,
constraint, layout script or setting. The content stamps therefore kept every stage, from
synthesis on: run 071, in the same folder, had synthesized each level once more under the new
stamp, to the netlists that the scan stage had read (no scan stamp changed). Every sign-off and
check ran again. The run took 1 hour 0 minutes, and every
step of it passed. With the layout of run 069, the release rests on 5 hours of layout and 1 hour
of checks.

Release 1.2 rests on this run. The slice signs off, and the top's sign-off is open only on the
DRC ``tool:`` row of release 1.0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (28 passed): setup +5.0 ps at SS, hold +3.8 ps at FF, 14,805 cells,
       263 hold buffers, LVT 2,147, power 55.13 mW, BIST 2,725 cycles, IR 0.27% / 0.23%
   * - ``acl_top`` sign-off
     - SIGNOFF OPEN (28 passed; open only on the ``drc`` ``tool:`` row): setup +4.1 ps at SS,
       hold +2.5 ps at FF and +14.1 ps at SS, port skew 41.6 ps at SS and 22.8 ps at FF against
       44.4 ps, worst slew 299.3 ps against 320 ps, IR 1.08% / 1.10%, power 289.48 mW, 45,642
       cells, 3,823 hold buffers, LVT 6,170, SLVT 2.6%
   * - flat timing
     - pass in every mode at SS and FF: setup +5.0 ps at SS, hold +14.1 ps at SS and +2.5 ps at
       FF, the worst on a scan path between two boundary register flops of the search region
   * - slice budgets (``make check-budgets``)
     - pass: no pin outside its budget at SS and FF in any mode; ``lk_*`` 668.5 ps and
       ``mt_*`` 679.9 ps at SS against 680 ps, earliest 152.6 ps; largest output load 27.5 fF
       against 32 fF
   * - scan shift and capture of both routed netlists
     - pass: 8 slice chains of 311 to 312 flops, 12 top chains of 579 to 580, capture of 1,384
       slice flops and 5,767 flops of the whole design as the RTL gives them
   * - four-state simulation, floorplan, scan and SLVT targets, and the failing case of each
       project check
     - pass

The DRC ``tool:`` row was tried again on this layout: 7,871 M4.W.3 and 20 M4.S.2 markers, the
counts of run 060, and a scratch script (not part of the repository) placed every one inside one
of the 32 bitmap macro outlines, from the slice's DEF and the slices' placement at the top. Both
sign-off runs recorded their figures in runs/signoff.csv.

Against release 1.1 (run 065), the top holds 730 more cells and 741 more hold buffers, mostly from
the tree stage's ``shift`` repair, which now covers both resets (692 buffers against 606), and the
hold ECO (317 in ``func``). Setup at SS lost 0.9 ps and hold at FF 0.7 ps. Port skew at SS rose
from 29.9 to 41.6 ps and at FF fell from 31.8 to 22.8 ps: the result registers' 10 ps lead, taken
from run 063's route, now leaves them early at SS. Not run: a power or area recovery, which is
not part of this release.
