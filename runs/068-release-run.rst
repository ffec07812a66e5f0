068: release run of the acknowledge mend, stopped at the top's hold ECO
=====================================================================

Run 068 lays the top out again from the RTL of commit 1be6f2e, which acknowledges a ``WRITE``,
``WRITE_RAW`` or ``CLEAR`` only once its last slot operation has left the pipeline. It was
started as ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 1be6f2e, with 12 threads a
stage, in a build folder that held the slice stages of run 067. The slice's inputs did not
change, so its content stamps kept every slice stage and its views, and the top started from
synthesis at once. The session ended while the top's ``eco_hold`` stage was under way. The machine was replaced
before the next session, and its build folder went with it, so the run could not go on from the
routed database. Run 069 repeats it from a clean checkout in an empty build folder.

Slice sign-off and the bench
----------------------------

The slice's sign-off failed on one item, the gate-level runs of ``boundary`` with random initial
values (seed 3) and with all ones::

   FAIL  gatesim      22 of 24 items passed, 1002 s
         fail synth/test=boundary: fails from seed3, ones: BENCH FAIL at 49933.948 ns, clk edge 56232:
         IRQ_STATUS bit 0 set again 30.0 ns after it was cleared, under 48 clk cycles

The same run fails on the RTL with those initial values, and passes on the RTL of a07140a. With
the mend, the two boundary writes before the UE spacing check finish 24 cycles later, and a UE
event reached ``IRQ_STATUS`` between the bench's clear and the first sample of its loop. The
loop took that bit as a rise at its first sample and measured 30.0 ns to the next set. The true
interval from a set at an unknown earlier time is at least the measured one, so the figure says
nothing about the spacing, and every later interval in the run was at least 40 ns. Commit
55109df measures no interval from a bit that is already set when the window opens and prints
that case. All twelve bench runs then pass on the RTL with random initial values (seeds 1 to 3)
and with all ones. The slice's other 27 checks passed, with setup +5.0 ps at SS and hold +3.8 ps
at FF as in run 067. Run 069 runs the sign-off again with the mended bench.

Top so far
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 067 (d55f868)
     - Run 068 (1be6f2e)
   * - tree built, setup at SS
     - -135.9 ps
     - -99.5 ps
   * - after the tree stage's repair
     - -36.4 ps, 43,567 cells
     - -17.2 ps, 44,053 cells
   * - ``shift`` hold buffers at the tree
     - 462
     - 692
   * - global route, and after its repair
     - -50.4 ps, -10.7 ps
     - -56.5 ps, -23.5 ps (TNS -106.7 ps), 45,325 cells
   * - global route overflow, detailed route violations
     - 0, 0
     - 0, 0
   * - ``eco_hold``, hold before and buffers
     - -57.7 ps in ``func``, 355 buffers; 2 in ``shift``
     - -70.2 ps in ``func``, 317 buffers; none in ``shift``

The global route's congestion report shows no overflow on any layer, with M2 at 31.0% and M4 at
26.6% of their capacity. The setup left after the route stage's repair is 12.8 ps worse than in
run 067; in run 067 the ``eco`` and ``vt`` stages recovered -25.0 ps to +5.1 ps at SS. Not run:
the rest of ``eco_hold`` (its full reroute took 2 hours 15 minutes in run 067), ``eco``,
``vt``, ``final``, the top's sign-off, flat timing, the scan simulation of the routed netlists,
the targets and the budgets.
