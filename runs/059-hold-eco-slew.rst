059: the hold ECO with slew repair, stopped in the shift pass
=============================================================

Run 059 took run 058's build folder on with commit 51f371e, whose only changes are in the hold ECO
stage: slew and capacitance repair on extracted parasitics, and the slices' arcs derated to 0.84
in the hold repair. ``make signoff`` was started again in the same checkout. The slice's ECO
stages ran again, found nothing to repair (hold +14.1 ps, no slew or capacitance violation) and
left its views the same byte for byte, so its sign-off passed again (SIGNOFF PASS, 29 passed) and
the top restarted at the hold ECO. The run was stopped at the end of the session, in the second
route of the shift pass, before any sign-off of the top.

.. list-table::
   :header-rows: 1

   * - Hold ECO, func pass
     - Run 058
     - Run 059
   * - Worst hold before, SS and FF
     - +3.3 ps
     - -5.8 ps (slice arcs at 0.84)
   * - Slew and capacitance violations before
     - not counted
     - 0
   * - Buffers added
     - 4
     - 55
   * - Detailed route of every net
     - 0 violations, about 25 minutes
     - 0 violations, 50 minutes
   * - Worst hold after
     - +9.6 ps
     - +8.2 ps
   * - Slew and capacitance violations after
     - not counted (10 pins at FF in sign-off)
     - 8 pins on two nets

The larger derate found 55 endpoints under the margin, mostly the slices' return paths that flat
timing had read short. The new route then put 8 pins on two nets over their limit at FF, though
none had been over before it, so the shift pass repaired them (2 buffers, and 10 hold buffers
since it was routing again) and began a second route of the whole level::

   eco_hold: func has 0 slew and capacitance violations before
   eco_hold: func has 8 slew and capacitance violations after
   eco_hold: shift has 8 slew and capacitance violations before
   eco_hold: shift added 12 cells, changed 24 nets, and routes every net again

Each route of the whole top takes 25 to 50 minutes, and a fix that first shows after a route
costs another. The stage now buffers every net within 5% of its slew or capacitance limit
whenever it routes the level again (commit 967b8e6), so that the func pass takes such nets
before its route. Whether 5% covers the change that a new route makes has not been measured.
Nothing of this run reached sign-off; the next ``make signoff`` run builds the top with both
commits.
