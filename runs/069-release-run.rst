069 to 072: release runs of the reset repairs that failed on their own checks
===========================================================================

Run 069 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 944c06c in an empty
build folder on a new machine, with 12 threads a stage. The RTL, constraints and flow are those
of 1be6f2e, whose top run 068 had routed before its build folder was lost with the old machine,
and the bench is that of 55109df. The slice's views took 53 minutes and the top's final stage
3 hours 17 minutes, against 4 hours 41 minutes to the routed database alone in run 068, and the
whole run 5 hours 0 minutes. Every step passed but the scan simulation of the routed netlists.

The top repeats run 068 to the figure up to the routed database, as a run with pinned threads
should: -99.5 ps at the built tree, -17.2 ps after the tree stage's repair, 692 ``shift`` and
51 ``mbist`` hold buffers, -56.5 ps at global route and -23.5 ps (TNS -106.7 ps) after its
repair, 45,325 cells, no overflow and no detailed route violations.

Hold ECO and the top's sign-off
-------------------------------

The hold ECO added 317 buffers in ``func`` and none in the other modes, and routed every net
again in 47 minutes. This time the extracted hold came out close to the stage's estimate::

   eco_hold: func worst hold -70.2 ps at SS and FF before
   eco_hold: func worst hold 6.1 ps at SS and FF after, 317 cells added, waiting parasitics
   eco_hold: 580 nets changed in the stage, every net routed again
   eco_hold: mbist worst hold 2.5 ps at SS and FF after, 0 cells added, extracted parasitics

In run 067 the same figure was -4.1 ps. The setup ECO and the threshold-voltage recovery then
left +5.0 ps of setup at SS and +2.5 ps of hold at FF in every mode.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``acl_slice`` sign-off
     - SIGNOFF PASS (28 passed): setup +5.0 ps at SS, hold +3.8 ps at FF, 14,805 cells,
       263 hold buffers, power 55.13 mW, BIST 2,725 cycles, IR 0.27% / 0.23%
   * - ``acl_top`` sign-off
     - SIGNOFF OPEN (open only on the ``drc`` ``tool:`` row): setup +4.1 ps at SS
       (``key_tag[6]``), hold +2.5 ps at FF and +14.1 ps at SS in every mode, port skew 41.6 ps
       at SS (``res_index[2]``) and 22.8 ps at FF against 44.4 ps, worst slew 299.3 ps against
       320 ps, IR 1.08% / 1.10%, power 289.48 mW, 45,642 cells, 3,823 hold buffers
   * - both resets in ``shift``
     - timed as scan inputs, with hold: no hold path of the mode is under +2.5 ps at FF, and
       the removal of ``presetn`` at its synchronizer is +41.8 ps at SS and +17.4 ps at FF
   * - flat timing
     - pass in every mode at SS and FF: setup +5.0 ps at SS, hold +14.1 ps at SS and +2.5 ps
       at FF, the worst on a scan path inside the search region
   * - slice budgets, floorplan, scan and SLVT targets, four-state simulation
     - pass, and the failing case of each
   * - scan shift and capture of the routed netlists
     - **FAIL**, see below

The DRC ``tool:`` row was tried again: the deck reports 7,871 M4.W.3 and 20 M4.S.2 markers, the
counts of run 060, and no other rule that stock blocks do not break.

Two faults in the checks
------------------------

The scan step failed before it simulated anything::

   ERROR: TCL interpreter returned an error: couldn't open "build/acl_top/elaborated.il"
   make[1]: *** [Makefile:113: build/acl_top/synth.v] Error 1

The synthesis stamp hashed the files that the level's last synthesis had listed, and every RTL
file before the first. In an empty build folder the stamp therefore changed after the first
synthesis, and the next make synthesized the level again (same netlist, so no later stage was
redone). The steps that start beside each other after the top's final stage each ran make, and
two of them synthesized the top at once in the same folder. The list also left out
``acl_control_pkg.sv``, so a change there would not have synthesized the top again. Commit
cd50e63 stamps synthesis on every RTL file.

Run 070 ran ``make signoff`` from a clean clone of a25150f, in a copy of run 069's layout stages.
Synthesis ran once a level and gave the same netlists, since no scan stamp changed, and every
layout stage was kept. The slice signed off again. The top's sign-off was stopped by the kernel's
out-of-memory killer, because it ran beside the end of run 069's, and the scan step now
failed in its test data::

   capture_map.py: tests/scan/acl_top.capture:13: u_spine.reset_west_n is not a scan flop in the chain reports

Since the reset repairs, the spine's first core reset flop and ``u_control.control_rst_n``
sample the same signal, and synthesis keeps only the second. The capture pattern named the
first, and no run since the repairs had reached the scan step of a routed top. Commit 04f7967
names the kept flop in the pattern, with the same load and expected values.

Run 071 ran ``make signoff`` from a clean clone of 04f7967 in run 069's own build folder, and the
scan simulation now ran and failed at the capture edge::

   scan shift: PASS, 44 chains of 311 to 580 flops
   FAIL capture res_valid: 0, expected 1 (chain 4, flop 290)
   FAIL capture res_tag[2]: 0, expected 1 from u_spine.tag[17][2] (chain 5, flop 291)
   scan capture: FAIL, 6 of 5767 flops wrong

The reset repair gave the result flops a reset flop of their own at the east edge
(``u_result.result_reset``, held active high). It is on a chain, and the pattern loaded it with
random data, here 1, so ``res_valid`` and ``res_tag`` were cleared at the capture edge. The
design does what the RTL says, and the pattern was missing one load. Commit 9e899e4 loads that
flop with 0, and with it the capture passes on run 069's netlists (5,767 flops, 1,707 of them
copies). Run 071 was stopped in the top's sign-off.

Run 072 ran ``make signoff`` of 9e899e4 in the same folder. The scan simulation passed, and so
did every step but the top's sign-off, which failed one check::

   FAIL  levels       0 of 1 items passed, 0 s
           fail acl_slice: no run of its own has judged this GDS; see 'signoff help levels'

With every layout stage kept, the top's sign-off started three seconds after the slice's, whose
run empties its folder when it starts, so the top found no slice report to read. In run 069 the
top's layout had taken hours and the slice's report stood long before. Its other checks gave the
figures of run 069, with the DRC ``tool:`` row open on 7,871 M4.W.3 and 20 M4.S.2 markers.
Commit ae47b35 starts the top's sign-off once the slice's has ended, and run 073 is the release
run of that commit.
