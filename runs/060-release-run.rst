060: the release run of commit 2af90a7
======================================

``make signoff`` was run on a clean checkout of commit 2af90a7 in an empty build folder. It built
the slice and then the top from synthesis to GDS and views, ran ``signoff`` on both, and ran the
project's checks. Against run 058 it carries the two changes of the hold ECO stage (commits
51f371e and 967b8e6): slew and capacitance repair on extracted parasitics at SS, FF and TT,
with every net within 5% of its limit buffered before a new route, and the slices' arcs derated
to 0.84 in the hold repair. The whole run took 4 hours 29 minutes (slice views 37 minutes, top views
3 hours 20 minutes, top sign-off 27 minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (29 passed), the figures of run 058 to the tenth of a picosecond
   * - ``acl_top`` sign-off
     - SIGNOFF FAIL: ``electrical`` fails only because its pending row had nothing left under it,
       and ``drc`` is open on its ``tool:`` row; the other 28 checks pass
   * - ``acl_top`` sign-off again on the same build folder, with the electrical row removed
       (``signoff run --out`` to a folder of its own)
     - SIGNOFF OPEN: 29 passed, open only on ``drc`` (its ``tool:`` row), in 54 minutes at 6
       cores
   * - flat timing
     - passes in every mode at SS and FF: setup +5.5 ps, hold +8.4 ps (shift at FF)
   * - four-state simulation, scan shift and capture on the routed netlists, floorplan, scan
       and SLVT targets, and the failing case of each
     - pass

Slew at FF, open in run 058 on 10 pins, passes at every corner: the worst pin reads 301.2 ps at
FF against 320 ps (``_42580_/A2``), and the worst load 10.8 fF against 23.04 fF. Flat hold at SS,
-4.4 ps in run 058 on five return paths from ``u_slice1``'s ``mt_rdata`` outputs, reads +11.5 ps,
and the worst flat hold of all is +8.4 ps in shift at FF on the top's own APB read register,
which the top's run reads the same::

   func SS PASS setup_ps 5.5 ... hold_ps 11.5 ... hold_violations 0
   func FF PASS setup_ps 225.1 ... hold_ps 11.0 ... hold_violations 0
   shift SS PASS setup_ps 223.9 ... hold_ps 8.7 ... hold_violations 0
   shift FF PASS setup_ps 1912.3 ... hold_ps 8.4 ... hold_violations 0
   mbist SS PASS setup_ps 5.5 ... hold_ps 11.5 ... hold_violations 0
   mbist FF PASS setup_ps 229.7 ... hold_ps 11.0 ... hold_violations 0

The top's figures from ``signoff``: setup +5.5 ps at SS (func and mbist), hold +8.4 ps at FF in
shift and +11.0 ps in func, port skew 21.5 ps at SS and 40.0 ps at FF against 44.4 ps, clock
slew 41.5 ps against 60 ps, static IR drop 1.08% on VDD and 1.10% on VSS against 1.5%, 48,779
placed cells and SLVT 2.1%. The DRC ``tool:`` row was read again against the deck's report of
this run: 7,871 M4.W.3 and 20 M4.S.2 markers in 308 windows, the same counts as in run 058,
and every one lies inside one of the 32 bitmap macro outlines at the top.

The top on its way
------------------

The slice's views came out the same byte for byte as in run 058, and the top's stages up to the
route gave run 058's figures: placement +8.1 ps at SS, 1,874 hold buffers after the tree in
func, setup +0.7 ps after the route stage's repair, and 0 violations from a detailed route of 44
minutes.

.. list-table::
   :header-rows: 1

   * - Hold ECO
     - Run 058
     - Run 060
   * - func: worst hold before, SS and FF
     - +3.3 ps (slice arcs at 0.89)
     - -5.8 ps (slice arcs at 0.84)
   * - func: slew and capacitance violations before
     - not counted
     - 0, and one net within the 5% margin
   * - func: cells added
     - 4 hold buffers
     - 55 hold buffers and one repair buffer
   * - func: detailed route of every net
     - 0 violations, about 25 minutes
     - 0 violations, 47 minutes
   * - func: worst hold after
     - +9.6 ps
     - +9.7 ps
   * - func: slew and capacitance violations after
     - not counted (10 pins at FF in sign-off)
     - 0
   * - shift and mbist: worst hold, violations
     - untouched
     - +8.4 and +9.7 ps, 0 violations, nothing added, no new route

The hold ECO's log::

   eco_hold: func worst hold -5.8 ps at SS and FF before
   eco_hold: func has 0 slew and capacitance violations before
   eco_hold: func added 56 cells, changed 112 nets, and routes every net again
   eco_hold: func leaves 0 routing violations
   eco_hold: func worst hold 9.7 ps at SS and FF after, 56 cells added
   eco_hold: func has 0 slew and capacitance violations after
   eco_hold: shift worst hold 8.4 ps at SS and FF before
   eco_hold: shift has 0 slew and capacitance violations before
   eco_hold: mbist worst hold 9.7 ps at SS and FF before
   eco_hold: mbist has 0 slew and capacitance violations before

The new route left every pin within its limit, so the 5% margin covered this route's change,
and the shift pass had nothing to route again (in run 059 it began a second route of 50
minutes). Setup on the extracted parasitics read -31.2 ps after the new route (-36.0 ps in run
058), and the setup ECO took it to +5.5 ps, the same as in run 058.


Why the slice's view overstates its output arcs
-----------------------------------------------

Run 058 found the view's clock-to-output arc about 14% longer than flat timing at SS. The
slice's routed database of run 058, which this run rebuilt the same, was timed again at SS in
``func`` with the views' own constraints. OpenSTA's ``write_timing_model`` writes the late arc:
a model written with every derate removed is the same as the released one to the last digit,
and its arc from ``clk`` to ``mt_rdata[17]`` (386.4 ps rising and 376.8 ps falling at 0.72 fF)
matches the path timed as a late path without derate (387.8 ps rising, with the larger pin
capacitances and slower edges, clock at the flop at 251.9 ps). The same path timed early without
derate takes 355.1 ps falling (clock at 234.8 ps), 337.3 ps with the 0.95 early derate, and flat
timing in the top's clock and load reads 325.9 ps. A Liberty table holds one value, so the top's
sign-off times hold against the late arc with the early derate, and the 0.84 of the hold ECO
stands for the early arc. *Tannate-ACL integration notes* says so for the integrator. The
remaining 12 ps between the slice alone and flat timing were not traced.

Pictures
--------

runs/acl_top-outline.png, runs/acl_top-final.png, runs/acl_slice-outline.png and
runs/acl_slice-final.png show the routed levels of this run; runs/acl_top-place.png and
runs/acl_slice-place.png their placement.
