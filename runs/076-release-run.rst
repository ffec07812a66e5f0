076: release run of release 1.4
===============================

``make signoff SIGNOFF_ARGS=--record`` was run on a clean clone of commit 2209455, with 12 threads
a stage, in the build folder of release run 075 (runs/075-release-run.rst), which had laid out
both levels from synthesis in an empty folder. The commits between them change ``signoff/pending``
and documents, and no RTL, constraint, layout script or setting, so the content stamps kept every
stage and the run took no layout step. Every sign-off and check ran again, from 12:13 to 13:02
(49 min), and every step of it passed.

Release 1.4 rests on this run. The slice signs off, and the top's sign-off is open only on the
DRC ``tool:`` row of release 1.0, so the top is not signed off.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (28 passed): setup +5.0 ps at SS, hold +3.8 ps at FF, 14,805 cells, power
       55.13 mW, IR 0.27% / 0.23%
   * - ``acl_top`` sign-off
     - SIGNOFF OPEN (28 passed; open only on the ``drc`` ``tool:`` row): setup +5.0 ps at SS,
       hold +5.1 ps at FF and +9.1 ps at SS, port skew 31.8 ps at SS and 26.7 ps at FF against
       44.4 ps, worst slew 299.8 ps against 320 ps, IR 1.08% / 1.10%, power 289.47 mW, 44,892
       cells, LVT 5,837, SLVT 2.1%; drc 7,871 M4.W.3 and 20 M4.S.2 markers
   * - flat timing
     - pass in every mode at SS and FF: setup +5.0 ps at SS, hold +9.1 ps at SS and +3.8 ps at
       FF, inside the slice on a scan path between neighbouring flops
   * - slice budgets (``make check-budgets``)
     - pass: no pin outside its budget at SS and FF in any mode; earliest ``scan_in`` 60.3 ps
       against 50 ps (``shift``, FF)
   * - reset race, four-state, scan shift and capture of both routed netlists, floorplan, scan
       and SLVT targets, top views, and every failing case
     - pass; chains 311 to 312 and 579 to 580, BIST 2,725 cycles, latency 18

The DRC ``tool:`` row was tried again on this layout, with the counts of runs 060 and 069 to 075.
Both sign-off runs recorded their figures in runs/signoff.csv. Not run: a new layout, which this
run did not need.
