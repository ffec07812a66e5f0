075: hold repair of the routed top on extracted parasitics, and the release run of release 1.4
==============================================================================================

Cause
-----

In release run 074 (commit be7df05) the top missed hold at FF by 5.7 ps in every mode on three
slice inputs, and ``u_slice2/scan_in[7]`` arrived 36.8 ps after the slice's registers in
``shift`` at FF, against its earliest budget of 50 ps. Two faults of the flow lay behind them.

The hold ECO judged the 446 nets that its ``func`` pass changed on global-route parasitics
(+6.0 ps), and then routed every net of the top again. The extracted figure after that route was
-5.7 ps, on the spine's nets into the slices, and no later stage repairs hold. The slice moves
far less in the same stage (+6.0 to +3.8 ps).

The slice views are written under the slice's functional constraints, which hold ``scan_in`` and
``scan_en`` constant, so the views carry no hold check on those pins. No repair of the top ever
aimed at them, and only ``make check-budgets`` read them.

Fix
---

Commit b686a25 adds the stage ``hold_routed`` (``flow/hold_routed.tcl``) after the hold ECO at
the top. A round extracts the routed database, then repairs each mode whose worst hold at SS or
FF is under 4 ps to the ECO's margin of 6 ps, in a session of its own with the ECO's early derate
of the slice arcs. Nets that an earlier mode of the round changed are timed on their global
routes, every other net on the extraction. The round then routes only the changed nets, which
the repair's incremental global route leaves without wires. Rounds go on until no mode is under
4 ps, three at most, and the last extraction only reports. In the same sessions each slice
``scan_in`` and ``scan_en`` pin gets a ``set_min_delay`` at its earliest budget, counted from the
slice's registers as the budgets table counts it: the midpoint of the early and late clock
latency at the slice's ``clk`` pin at FF, read off a setup and a hold check of the lookup inputs,
plus the view's mean insertion delay. The slice keeps its stages and stamps.

Two scratch trials came first, outside the repository:

* on a copy of the slice's hold ECO output of this build, with the stage's settings and 3
  threads: ``func`` went from +3.8 to +6.0 ps with 9 buffers and 18 changed nets, their route
  alone took 24 min and left no violation, and the second extraction read +6.0 ps in every mode;
* on a copy of the top's tree database at placement parasitics, in ``shift``: the 36 floors
  were set, the path to ``u_slice2/scan_in[7]`` from the port ``scan_in[35]`` was reported as a
  ``path delay`` check against its floor, and with that floor raised by 300 ps for the trial,
  ``repair_timing -hold`` took it as its worst endpoint and moved it from -102.9 to +12.9 ps.

Release run
-----------

The build folder was empty. ``make slice-views`` and ``make top-synth`` ran first, from 06:44 to
07:29, in a clean clone of 2d11b77, whose slice stages and top synthesis have the same inputs as
the commits after it. ``make signoff SIGNOFF_ARGS=--record`` then ran in that clone at 9702dd9,
with 12 threads a stage, from 07:29 to 12:13, and found the slice's stages current. The clone was
pulled to 66eb0ec, which changes one message of ``hold_routed``, before the top's tree stage
ended, so the top's later stages ran on 66eb0ec's scripts. The RTL is be7df05's, and both levels
were laid out from synthesis.

``hold_routed`` ran from 10:29 to 11:15::

   round 1: hold_routed: func worst hold -5.7 ps at SS and FF before, 36 block inputs held to their budget, worst none ps at
   round 1: hold_routed: func worst hold 6.0 ps at SS and FF after, block inputs none ps at , 16 cells added, 32 nets changed
   round 1: hold_routed: mbist worst hold 1.0 ps at SS and FF before, 36 block inputs held to their budget, worst none ps at
   round 1: hold_routed: shift worst hold -15.9 ps at SS and FF before, 36 block inputs held to their budget, worst -15.9 ps at u_slice0/scan_in[1]
   round 1: hold_routed: shift worst hold 6.0 ps at SS and FF after, block inputs 6.0 ps at u_slice0/scan_in[5], 10 cells added, 20 nets changed
   round 1: 54 nets changed and routed, by themselves
   round 2: hold_routed: func worst hold 5.1 ps at SS and FF before, 36 block inputs held to their budget, worst none ps at
   round 2: hold_routed: shift worst hold 5.1 ps at SS and FF before, 36 block inputs held to their budget, worst 6.3 ps at u_slice0/scan_in[5]
   hold_routed: 1 rounds, 0 full routes, every mode at or above the trigger

The 54 nets routed alone in 30 min with no violation left. The figures read on the extraction
after that route moved by 0.9 ps from those that the repair had judged.

The stages after it kept the figure: the setup ECO made 22 threshold-voltage swaps, and the
``vt`` stage kept the cells before the 392 slice inputs as they were.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (28 passed): setup +5.0 ps at SS, hold +3.8 ps at FF, 14,805 cells, power
       55.13 mW, IR 0.27% / 0.23%, the figures of run 074
   * - ``acl_top`` sign-off
     - SIGNOFF FAIL (27 passed; failed ``slack``, open ``drc``), failed only because the pending
       row ``acl_top:slack`` had nothing left under it: setup +5.0 ps at SS, hold +5.1 ps at FF
       (``lk_word_en[2]`` to ``u_slice1/lk_word_en[0]``) and +9.1 ps at SS; port skew 31.8 ps at
       SS and 26.7 ps at FF against 44.4 ps; worst slew 299.8 ps against 320 ps; IR 1.08% /
       1.10%; power 289.47 mW; 44,892 cells, LVT 5,837, SLVT 2.1%; drc 7,871 M4.W.3 and 20 M4.S.2
       markers (the ``tool:`` row)
   * - flat timing
     - pass in every mode at SS and FF: setup +5.0 ps at SS, hold +9.1 ps at SS and +3.8 ps at
       FF (inside the slice, on a scan path between neighbouring flops)
   * - slice budgets (``make check-budgets``)
     - pass, no pin outside its budget at SS and FF in any mode: ``scan_in`` earliest 60.3 ps
       and ``scan_en`` 169.8 ps after the slice's registers (``shift``, FF) against 50 and 25 ps;
       ``lk_*`` earliest 66.4 ps and latest 672.2 ps (SS) against 30 and 680 ps
   * - reset race, four-state, scan shift and capture of both routed netlists, floorplan, scan
       and SLVT targets, top views, and every failing case
     - pass; chains 311 to 312 and 579 to 580, BIST 2,725 cycles, latency 18

.. list-table:: Top before and after the stage
   :header-rows: 1

   * - Figure
     - Run 074
     - Run 075
   * - hold at FF in ``signoff``
     - -5.7 ps
     - +5.1 ps
   * - earliest ``scan_in`` at a slice (``shift``, FF)
     - 36.8 ps
     - 60.3 ps
   * - cells of the top
     - 44,865
     - 44,892
   * - setup at SS in ``signoff``
     - +5.1 ps
     - +5.0 ps

The top's sign-off reported the empty pending row as::

   FAIL  slack        66 of 67 items passed, 612 s
           fail pending/*: nothing fails under the pending row acl_top:slack: remove the row

Commit 2209455 removes that row and the ``budgets`` row, and release run 076 signs off on this
layout (runs/076-release-run.rst). The DRC ``tool:`` row was tried again here, with the counts of
runs 060 and 069 to 074. Not run: flat timing at TT, which the targets do not ask for.
