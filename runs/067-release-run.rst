067: release run of the reset repairs, stopped in the top's vt stage
===================================================================

``make signoff SIGNOFF_ARGS=--record`` was run on a clean clone of commit d55f868 in an empty
build folder, with 12 threads a stage, to cut release 1.2 from the repairs of run 066. The slice's
views took 95 minutes and its sign-off passed. The top ran for 6 hours 34 minutes and was in its
``vt`` stage when the session ended, which stopped the run. The top's ``final`` stage, its
sign-off, flat timing, the scan simulation of the routed netlists and the targets did not run.

After this run a new fault of the reset repair was found: a ``WRITE``, ``WRITE_RAW`` or ``CLEAR``
cut by ``rst_n`` a few cycles after its last slot could set ``DONE`` while its word kept the old
value. Commit 1be6f2e mends it in the sequencer, which changes the top's RTL, so the top of this
run is not carried on. Run 068 lays the top out again from synthesis.

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (28 passed): setup +5.0 ps at SS, hold +3.8 ps at FF, 14,805 cells as in run
       065, power 55.29 mW with the bench of the repairs, BIST 2,726 cycles
   * - four-state simulation and its failing case
     - pass
   * - top, tree stage
     - setup -135.9 ps at the built tree (placement parasitics, SS), -36.4 ps after the stage's
       repair, 43,567 cells; the ``shift`` hold repair, which now covers both resets, inserted
       462 buffers
   * - top, route stage
     - -50.4 ps at global route, -10.7 ps after its repair, 44,531 cells; detailed route
       0 violations
   * - top, ``eco_hold`` stage
     - hold before: -57.7 ps in ``func``, -38.4 ps in ``shift``; 355 and 2 buffers; every net
       routed again, 0 violations; with extracted parasitics hold -4.1 ps at FF and setup
       -25.0 ps at SS. The stage took 2 hours 15 minutes, most of it in the detailed route
       (20,154 violations at its first iteration, 111 at its fourth)
   * - top, ``eco`` stage
     - 84 threshold-voltage swaps; at the start of ``vt``, with parasitics extracted from the
       ECO's database: setup +5.1 ps at SS and hold -4.1 ps at FF in ``func``

The hold figure after ``eco_hold`` is the one to watch in run 068. The stage's own estimate, on
placement parasitics of the new buffers, was +6.1 ps, and the extracted figure came out 10.2 ps
lower::

   eco_hold: func worst hold 6.1 ps at SS and FF after, 355 cells added, waiting parasitics
   eco_hold: 696 nets changed in the stage, every net routed again
   eco_hold: mbist worst hold -4.1 ps at SS and FF after, 0 cells added, extracted parasitics

Whether the ``vt`` and ``final`` stages would have recovered it was not seen. The DRC ``tool:``
row was not tried again, since the top's sign-off did not run.
