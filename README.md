# Tannate-ACL

Tannate-ACL is a switch ingress ACL classifier. It takes one 104-bit packet key with a 12-bit tag in
every cycle of a 1.125 GHz clock and returns, 18 cycles later, the number of the first of up to 960
prioritized range rules that the key matches. It is built in ASAP7 as a top level (`acl_top`) and
four copies of a hardened slice (`acl_slice`), with 40 SRAM macros, SEC-DED protection and a
background scrubber on every table, March C- memory BIST, and full scan. Rule tables are loaded over
APB3.

![Outline of the routed top](runs/acl_top-outline.png)

The picture shows the routed top of release run 075 in outline: the eight search macros (field
and level) in the search region at the west, the four slices in two mirrored pairs on the spine,
and the result region at the east edge, with the standard-cell density shaded.
runs/acl_top-final.png shows its routed wiring, and runs/acl_slice-outline.png and
runs/acl_slice-final.png the slice of the same run.

## Release 1.4

Release 1.4 signs off the layout of release 1.3's RTL (commit be7df05), which carries the mend of
the launch race, and changes no function. The flow gained one stage at the top, and no RTL,
constraint, budget, limit or check changed. It rests on release run 076: one
`make signoff SIGNOFF_ARGS=--record` of commit 2209455 from a clean checkout, in the build
folder of release run 075, which had laid out both levels from synthesis in an empty folder
(runs/075-release-run.rst and runs/076-release-run.rst). What changed against release 1.3:

* After the hold ECO, the stage `hold_routed` repairs hold on the routed top in rounds judged on
  extracted parasitics, and routes only the nets that it changed (*Tannate-ACL specification*,
  section "Hold margins"). In run 075 one round added 27 cells on 54 nets, and the extraction
  after their route read +5.1 ps in every mode.
* In that stage each slice `scan_in` and `scan_en` pin is held to its earliest budget, counted
  from the slice's registers, since the slice views carry no hold check there.
* `signoff/pending` no longer lists the top's hold or the slice budgets.

| Figure | Release 1.3 (run 074) | Release 1.4 (run 076 on run 075's layout) |
|---|---|---|
| `acl_slice` sign-off | SIGNOFF PASS (27 passed) | **SIGNOFF PASS** (28 passed) |
| `acl_top` sign-off | FAIL on hold at FF (-5.7 ps), OPEN on the DRC `tool:` row (27 passed) | **OPEN** on the DRC `tool:` row alone (28 passed) |
| Flat timing, func, shift and mbist at SS and FF | pass: setup +5.0 ps at SS, hold +3.4 ps at SS (`shift`) and +3.8 ps at FF | pass: setup +5.0 ps at SS, hold +9.1 ps at SS and +3.8 ps at FF |
| Top setup at SS and hold at FF in `signoff` | +5.1 and -5.7 ps | +5.0 and **+5.1 ps** |
| Port skew of the top at SS and FF (limit 44.4 ps) | 31.8 and 26.7 ps | 31.8 and 26.7 ps |
| Slice budgets table | 1 pin outside: `u_slice2/scan_in[7]` 36.8 ps against 50 ps | **no pin outside its budget**; earliest `scan_in` 60.3 ps |
| Placed cells of the whole design | 104,085 (4 x 14,805 + 44,865) | 104,112 (4 x 14,805 + 44,892) |
| LVT cells, slice and top | 2,147 and 5,846 | 2,147 and 5,837 |
| SLVT share, slice and top | 0.2% and 2.1% | 0.2% and 2.1% |
| `power_mw` of slice and top, workload at TT | 55.13 and 289.46 mW | 55.13 and 289.47 mW |

The top stays open on the `acl_top:drc` `tool:` row of release 1.0 (7,871 M4.W.3 and 20 M4.S.2
markers in run 075, the counts of runs 060 and 069 to 074), so it is not signed off. The launch
race is mended in this layout.

## Release 1.3

Release 1.3 mends a race in the APB block between the core reset and the launch of a `CMD`
write, and changes nothing else in the function. It rests on release run 074: one
`make signoff SIGNOFF_ARGS=--record` of commit be7df05 from a clean checkout, which laid the top
out again from synthesis (runs/074-release-run.rst). The slice's RTL did not change. Its stages
were built from the RTL in the same, empty, build folder just before, and the release run's
synthesis of the slice gave the same netlist, so the content stamps kept them. The commits after
be7df05 change only documents, run records, pictures and `signoff/pending`. What changed against
release 1.2:

* A `CMD` write is decided once, by the refusal flop at its setup edge. `apb_pslverr` comes from
  that flop alone, and everything the write does at its access edge follows it, with no reset
  term of its own. In release 1.2 a `rst_n` fall a few tens of ps before the access edge could
  set `DONE` and load `RSTATUS` and `RDATA` for a command that never reached the core, or clear
  the BIST bits for a refused `BIST_START`. A fall after the setup edge now lets the write go
  ahead, and the reset drops the command whole (*Tannate-ACL interface*, section "Resets").
* `make check-reset-race` simulates the APB side as a gate netlist with a delay on every
  instance, nine delay sets, and `rst_n` falling at each ps around a `CMD` write's setup and
  access edges. It fails on the RTL of release 1.2 in every set and passes on release 1.3. It
  runs in `make check` and in the release run, with a failing case.

The repair was laid out by a new run from the RTL, not by an ECO, so no ECO script or patch
belongs to this release.

| Figure | Release 1.2 (run 073) | Release 1.3 (run 074) |
|---|---|---|
| `acl_slice` sign-off | SIGNOFF PASS (28 passed) | **SIGNOFF PASS** (27 passed; `lock` not applicable in the release checkout, passed on its own) |
| `acl_top` sign-off | OPEN on the DRC `tool:` row (28 passed) | **FAIL** on hold at FF (-5.7 ps), OPEN on the DRC `tool:` row (27 passed) |
| Flat timing, func, shift and mbist at SS and FF | pass: setup +5.0 ps at SS, hold +14.1 ps at SS and +2.5 ps at FF | pass: setup +5.0 ps at SS, hold +3.4 ps at SS (`shift`) and +3.8 ps at FF |
| Top setup at SS and hold at FF in `signoff` | +4.1 and +2.5 ps | +5.1 and **-5.7 ps** |
| Port skew of the top at SS and FF (limit 44.4 ps) | 41.6 and 22.8 ps | 31.8 and 26.7 ps |
| Slice budgets table | no pin outside its budget | **1 pin outside**: `u_slice2/scan_in[7]` 36.8 ps against 50 ps (`shift`, FF) |
| Placed cells of the whole design | 104,862 (4 x 14,805 + 45,642) | 104,085 (4 x 14,805 + 44,865) |
| LVT cells, slice and top | 2,147 and 6,170 | 2,147 and 5,846 |
| SLVT share, slice and top | 0.2% and 2.6% | 0.2% and 2.1% |
| `power_mw` of slice and top, workload at TT | 55.13 and 289.48 mW | 55.13 and 289.46 mW |

The top misses hold at FF on three slice inputs (`lk_word_en[0]` of `u_slice1`, and
`lk_interval[26]` of `u_slice1` and `u_slice0`), whose hold checks the slice views raise to the
budgets' earliest arrival. The hold ECO's `func` pass read its worst hold as +6.0 ps with
global-route parasitics, and the full route after it gave -5.7 ps extracted, where run 069 had
given +2.5 ps. Flat timing, which reads the slices' own flops, passes in every mode. The top is
therefore **not signed off** in release 1.3: it fails `slack` as well as the DRC `tool:` row
(7,871 M4.W.3 and 20 M4.S.2 markers, the counts of runs 060, 069 and 073), and one slice pin is outside
its budget. Release 1.2 (commit fb3cef3) is the last layout whose top misses only the DRC
`tool:` row, and the launch race of this release is open in it. Both misses are listed in
`signoff/pending`. Release 1.4 mends both in the flow.

## Release 1.2

Release 1.2 mends four faults in the RTL at the command and reset boundaries, one fault of that
repair, and the timing of both resets in `shift`. It rests on release run 073: one
`make signoff SIGNOFF_ARGS=--record` of commit ae47b35 from a clean checkout
(runs/073-release-run.rst), in the build folder of run 069, which had built both levels from
the RTL to GDS in an empty folder from a clean checkout of 944c06c (runs/069-release-run.rst).
The commits between them change no RTL, constraint, layout script or setting, so the content
stamps kept every stage from synthesis on (run 071, in the same folder, had synthesized each level
once more under the new synthesis stamp, to the same netlists), and run 073 ran every sign-off
and check. The commits after ae47b35 change only documents, run records,
pictures and `signoff/pending`. What changed against release 1.1:

* A scrub step begins at the slot of its read. One that still waits for that slot gives way to a
  waiting command and stops when `SCRUB_EN` is cleared, so `ERROR_READ` and `BIST_RESULT` no
  longer wait for a slot while scrubbing is on.
* After `rst_n` falls, a `CMD` write is refused and `STATUS` reads `READY` low from the first
  `pclk` edge on, however close to that edge the reset fell.
* Every flop that decides an operation, a command step, a crossing event or a result takes each
  reset from a flop of its own clock, so a reset that falls at any phase is seen at one edge.
  `res_valid` is low from the second `clk` edge after `rst_n` falls.
* A `WRITE`, `WRITE_RAW` or `CLEAR` is acknowledged only once its last slot operation has left
  the pipeline, so `DONE` always means that the command took effect.
* In `shift` both resets are timed as scan inputs (0 and 5 ns) with their hold checked, and in
  `test_mode` they no longer force the APB outputs low.
* Synthesis is stamped on every RTL file, the top's capture pattern names the reset flop that
  synthesis keeps and loads the result stage's reset flop out of reset, and the release run
  starts the top's sign-off after the slice's (runs/069-release-run.rst).

The interface, the specification, the integration notes (which also gained the power-up step that
clears the error counters, the log and `IRQ_STATUS`, and several outcomes at the ports that were
left open) and the test note describe the repaired design. The bench has new checks in `slots`,
`core_reset` and `scrub` that fail on the RTL of release 1.1, and a `core_reset` case that cuts a
`WRITE_RAW` and a `CLEAR` by `rst_n` 3 to 7 cycles after their last slot, which fails on the
first repair (a07140a). Runs 066 to 068 were the working run and the release runs that the
session ends and a lost build folder stopped (runs/066-reset-repairs.rst to
runs/068-release-run.rst), and runs 069 to 072 built the layout and failed on faults of the
release run's own checks and order (runs/069-release-run.rst). The repairs were laid out by a
new run from the RTL, not by an ECO, so no ECO script or patch belongs to this release.

| Figure | Release 1.1 (run 065) | Release 1.2 (run 073) |
|---|---|---|
| `acl_slice` sign-off | SIGNOFF PASS (28 passed) | **SIGNOFF PASS** (28 passed) |
| `acl_top` sign-off | OPEN on the DRC `tool:` row (28 passed) | OPEN on the DRC `tool:` row (28 passed) |
| Flat timing, func, shift and mbist at SS and FF | pass: setup +5.0 ps at SS, hold +3.1 ps at SS (`shift`) and +3.8 ps at FF | pass: setup +5.0 ps at SS, hold +14.1 ps at SS and +2.5 ps at FF |
| Top setup at SS and hold at FF in `signoff` | +5.0 and +3.2 ps | +4.1 and +2.5 ps |
| Port skew of the top at SS and FF (limit 44.4 ps) | 29.9 and 31.8 ps | 41.6 and 22.8 ps |
| Slice budgets table | no pin outside its budget | no pin outside its budget |
| Hold buffers in the whole design | 4,134 (4 x 263 + 3,082) | 4,875 (4 x 263 + 3,823) |
| Placed cells of the whole design | 104,132 (4 x 14,805 + 44,912) | 104,862 (4 x 14,805 + 45,642) |
| LVT cells, slice and top | 2,147 and 6,247 | 2,147 and 6,170 |
| SLVT share, slice and top | 0.2% and 2.0% | 0.2% and 2.6% |
| `power_mw` of slice and top, workload at TT | 55.24 and 289.26 mW | 55.13 and 289.48 mW |

The slice's RTL did not change, and its rebuilt layout gives release 1.1's figures (its power
moves with the bench's workload). The top holds 730 more cells, about as many as its 741 more
hold buffers. The tree stage's `shift` hold repair, which now covers both resets,
inserted 692 buffers against 606 in run 065, and the hold ECO 317 in `func`.

What stays open is the `acl_top:drc` `tool:` row of release 1.0, with 7,871 M4.W.3 and 20 M4.S.2
markers in run 073, the counts of run 060 (see the release 1.0 section below). The top is
therefore not signed off.

## Release 1.1

Release 1.1 is the block's first power and area recovery, with no change of function: the RTL stays
at its freeze and the testbench is locked. It rests on release run 065: one
`make signoff SIGNOFF_ARGS=--record` run of commit c5bb305 from a clean checkout in an empty build
folder (runs/065-release-run.rst). The commits after c5bb305 change only documents, run records,
pictures and `signoff/pending`. Runs 062 and 063 were the earlier release runs of this release
(runs/062-release-run.rst and runs/063-release-run.rst), and run 064 the trials of the result
registers' clock. What changed against release 1.0:

* Slice budgets from the routed top of run 060 (*Tannate-ACL slice budgets*): the lookup,
  maintenance and reset inputs reach the pin 30 to 680 ps after the slice's registers are clocked
  (40 ps for `rst_n`, 50 ps for `scan_in`), and outputs carry 32 fF (45 fF on `scan_out`). The
  top gives the slices' `scan_en` pins a net of their own, since through the top's scan-enable
  tree it reached them 3.5 ns after the port. The top's setup ECO holds each slice input to its
  budget less 5 ps with a max delay, where the slice's view would allow more. `make
  check-budgets` fails on any pin outside its budget and runs in the release run.
* Hold margins from their cause (*Tannate-ACL specification*, section "Hold margins"): each
  repair stage covers the fall of hold slack to the extracted parasitics that 99% of endpoints
  stay within in run 060 (6 ps in the slice and 11 ps at the top after the tree, 5 and 8 ps at
  global route, 6 ps in the hold ECO for flat timing and its own route), in place of 25 to 30 ps
  in the shift passes. The top's APB inputs take their own 27 ps in `shift`. The hold ECO repairs
  all three modes and routes the level once, with the slices' arcs at 0.76 of the view.
* Scan chains keep the flops behind the test clock mux together, since each link between that
  tree and the register tree took a chain of hold buffers in `shift`.
* A threshold-voltage recovery stage between the setup ECO and the final stage takes LVT cells
  back to RVT, and SLVT to LVT, where every mode keeps its margins at SS, FF and TT. It keeps
  the cells before slice inputs as they are. The setup ECO takes back any of its own swaps that
  leaves a hold path under 4 ps.
* The top's clock tree pads the spine leaves of the result registers last, to the key registers'
  mean arrival less 10 ps, so that both sit near the mean clock arrival that the port budgets
  and the port skew limit count from (runs/064-result-clock-trials.rst).
* The views carry each slice output's load budget as its capacitance limit.

| Figure | Release 1.0 (run 060) | Release 1.1 (run 065) |
|---|---|---|
| `acl_slice` sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 passed) |
| `acl_top` sign-off | OPEN on the DRC `tool:` row | OPEN on the DRC `tool:` row (28 passed) |
| Flat timing, func, shift and mbist at SS and FF | pass | pass: setup +5.0 ps at SS, hold +3.1 ps at SS (`shift`) and +3.8 ps at FF |
| Slice budgets table | not part of that run | no pin outside its budget at SS and FF in any mode |
| Port skew of the top at SS and FF (limit 44.4 ps) | 21.5 and 40.0 ps | 29.9 and 31.8 ps |
| Hold buffers in the whole design | 18,088 | 4,134 (4 x 263 + 3,082) |
| Placed cells of the whole design | 117,691 | 104,132 (4 x 14,805 + 44,912) |
| LVT cells, slice and top | 11,517 and 32,349 (67% and 66%) | 2,147 and 6,247 (15% and 14%) |
| SLVT share, slice and top | 0.9% and 2.1% | 0.2% and 2.0% |
| `power_mw` of slice and top, workload at TT | 55.30 and 290.20 mW | 55.24 and 289.26 mW |
| Leakage of slice and top | 1.052 and 1.097 mW | 1.037 and 1.068 mW |

Power moves little because the macros take 49.27 mW of each slice and 270.31 mW at the top, and
the SRAM views' own leakage (1.031 mW a level) is most of each leakage figure. What limited
each: the hold buffers that remain are mostly on input ports (key data at the top, lookup and
maintenance data in the slice) and on scan paths between neighbouring flops, which the hold
margins of sign-off itself ask for; the LVT cells that remain sit on paths that keep less than
their margin at RVT in some mode or corner. Run 060's figures are in
runs/060-recovery-baseline.rst and the trials in runs/061-recovery-trials.rst.

What stays open is the `acl_top:drc` `tool:` row of release 1.0, with 7,945 M4.W.3 and 28 M4.S.2
markers in run 065, as in runs 062 and 063, all inside the 32 bitmap macro outlines (see the
release 1.0 section below). The top is therefore not signed off.

## Release 1.0

Release 1.0 rests on release run 060: one `make signoff` run of commit 2af90a7 from a clean
checkout in an empty build folder, which rebuilt both levels from the RTL to GDS and hand-off
views (runs/060-release-run.rst). The commits after 2af90a7 up to this release change only
documents, run records, pictures and `signoff/pending` (the row that run 060 left empty is
removed); no RTL, constraint, flow script or sign-off configuration file.

| Level or check | Verdict in run 060 |
|---|---|
| `acl_slice` sign-off | **SIGNOFF PASS**, 29 checks passed |
| `acl_top` sign-off | SIGNOFF FAIL in the run itself, only because the `electrical` pending row had nothing left under it (slew passes at every corner); with that row removed, `signoff run` on the same build folder gives SIGNOFF OPEN (29 passed; open only on the `drc` `tool:` row) |
| Flat timing across both levels, func, shift and mbist at SS and FF | pass: setup +5.5 ps, hold +8.4 ps |
| Four-state simulation | pass, and its failing case fails |
| Scan shift and capture on both routed netlists | pass, and the failing cases fail |
| Floorplan, scan and SLVT targets | pass, and the failing case fails |
| Static IR drop split between the levels | slice 0.20% / 0.27%, top 1.08% / 1.10% (VDD / VSS), at most 1.37% in all against 2% |

Open items, from `signoff/pending`:

* `acl_top:drc` (a `tool:` row): inside the slice's GDS the deck has no shapes for the nested
  `fakeram_256x128` macros, which have no layout, and takes LEF pins only for black boxes at the
  top's own level, so the slice's supply vias on those macro pins stand alone. All 7,871 M4.W.3
  and 20 M4.S.2 markers of run 060 lie inside the 32 bitmap macro outlines. The slice's own
  sign-off DRC, which has the macro pins, passes and stands in for these places; the markers
  were located against the outlines by a scratch script, which is not part of the repository.

## Status

The status of release 1.4, from release run 076 (commit 2209455) on the layout of release run
075. The slice is signed off, and the top's sign-off is open only on the DRC `tool:` row of
release 1.0, so the top is not signed off. The figures below and in the table of targets are
release 1.4's.

* `acl_slice`: **SIGNOFF PASS**, every check that applies (28) passes: setup +5.0 ps at SS,
  hold +3.8 ps at FF, IR 0.27% VDD / 0.23% VSS, 14,805 cells.
* `acl_top`: **OPEN** on the DRC `tool:` row alone (7,871 M4.W.3 and 20 M4.S.2 markers, all
  inside the bitmap macro outlines). Setup passes (+5.0 ps at SS), as do hold (+5.1 ps at FF,
  +9.1 ps at SS), port skew (31.8 ps at SS, 26.7 ps at FF, against 44.4 ps), slew and
  capacitance (worst 299.8 ps against 320 ps, 22.0 fF against the slices' 32 fF), static IR
  drop (1.08% VDD and 1.10% VSS against 1.5%), routing, LVS and the rest.
* Flat timing across both routed levels passes in every mode at SS and FF (setup +5.0 ps at
  SS, hold +9.1 ps at SS and +3.8 ps at FF).
* The slice budgets table of the release run has no pin outside its budget at SS and FF in any
  mode. The earliest `scan_in` arrives 60.3 ps after the slice's registers against 50 ps
  (*Tannate-ACL slice budgets*).
* The four-state simulation, the gate-level reset race simulation, the scan shift and capture
  simulation of both routed netlists, the floorplan, scan and SLVT targets, and the failing case
  of each project check pass.
* Weaknesses that no check fails:
  * Hold is thin at FF, beyond the 8 ps of uncertainty that sign-off holds back: +3.8 ps in the
    slice and in flat timing on a scan path between neighbouring flops of the slice, and +5.1 ps
    at the top.
  * The hold ECO judges the nets that it changes on global-route parasitics, and its full
    route moves the top's hold by up to 12 ps (run 074). The `hold_routed` stage repairs what
    is left, but a round whose changed nets cannot be routed alone routes every net again and
    needs the next round, so the stage's time is not bounded by one incremental route.
  * The minimum delays that hold the slices' `scan_in` and `scan_en` pins to their budget are
    set from the clock at FF, since a minimum delay has no corner. At SS only
    `make check-budgets` judges those pins (146.3 ps against 50 ps in run 075).
  * The result registers' clock balance rests on a 10 ps lead taken from run 063's placement to
    routing shift.
  * The level views hold late arcs only: OpenSTA writes each clock-to-output arc from the late
    path, and a Liberty table holds one value. The slice's arcs are thus up to about 9% longer
    than their early value, the top's sign-off reads hold on the slice outputs as better than it
    is, and the top's hold repair derates the slice arcs to 0.76 to stand for it. Flat timing is
    the hold check across the slice boundary (*Tannate-ACL integration notes*, Hand-off).
  * The clock tree's padding still counts every delay buffer at the step of the first, so most
    subtrees end up to 28 ps short of their common target. The slice budgets were derived on
    that tree (runs/064-result-clock-trials.rst).
  * The hold ECO buffers nets within 5% of their slew or capacitance limit before it routes the
    level again. That covered the routes of runs 065 and 069; it is not a bound for other routes.
  * The core reset's `pclk` synchronizer reaches the refusal flop, the core reset flop of the
    APB block and the `READY` bit of a `STATUS` read, and nothing else, on the synthesized top
    of run 074. The reset race simulation judges that on a Yosys gate netlist without wire
    delay or clock skew, with a behavioural core. The raw core reset in `clk` still reaches the
    search and maintenance pipeline flops, where a fall decides whether a slot operation goes
    on for one more cycle. That case was read in the RTL, not simulated
    (runs/074-release-run.rst).
  * Synthesis merges the spine's first core reset flop into `u_control.control_rst_n`, which
    samples the same signal. The result is correct, but the spine's reset then starts in the
    control block's flop.
  * The bench's `core_reset` run cut every write that it tried before it landed, so no write
    that lands after the cut was seen in those tries, and its CLEAR case steers where the cut
    falls from the memory sizes (399 slots). The bench runs close to its time budget.
  * A release run from an empty build folder took 5 h 32 min in run 075, with the slice's views
    built first, so one session may not hold it.

Every run is in runs/runs.csv with its record in runs/, and runs/signoff.csv holds both levels'
recorded sign-off figures, from run 062.

RTL freeze was declared at commit d454d21. Since then `rtl/` has changed only by the repairs at the
command and reset boundaries (commits 0965c19, b9b18ef, be539e1, a83549b and 1be6f2e) and by the
APB launch repair (be7df05). The slice outline is fixed
at 275.184 x 90.720 um (24,965 um2), where the synthesized cells and macros fill 53.9% of the
core, and the die at 766.368 x 192.240 um (147,327 um2). Both are goals in the locked limits.

## Size

The plan estimated about 24,000 cells a slice and 17,000 for the top's own logic. Measured on
the routed levels, a slice holds about 17,400 placed cells and the top's own logic about
43,600, 113,100 in all at two words a slice, and these are the planned sizes from RTL freeze on.
The top holds more than its estimate because its search region carries the eight in-line
decoders of the search macros (104 and 137 bit words) and 180 boundary registers with their
comparators, its spine carries every pipeline stage of the lookup, tag and maintenance buses
across 570 um, and its APB side holds the command, staging and result registers. Synthesis gave
34,196 cells (run 001). The routed top of run 048 held 43,594, and the growth by class, from the
cells' names, is 5,572 repeaters and timing-repair buffers, 3,418 hold buffers, 682 clock-tree
buffers and 151 input port buffers, less the buffers that repair removed.

Closure changed the count. The routed top of release run 060 holds 48,779 cells: 33,224 from
synthesis, 1,098 tie cells (one for each constant pin, since one tie cell drove 1,084 macro pins
at up to 22 ns in run 054), 6,984 hold buffers, 5,928 repeaters and timing-repair buffers, 1,311
clock-tree buffers and 234 port buffers. Most of the hold buffers went in after the tree, 4,994
of them in the shift pass on scan paths between neighbouring flops at its 25 ps margin. With the
slices of the same run (17,228 cells each) the design holds 117,691 placed cells.

Release 1.1 took most of the hold buffers and LVT cells back out. In release run 065 a slice holds
14,805 placed cells (263 hold buffers) and the top 44,912 (3,082 hold buffers), 104,132 in all,
and 4,134 hold buffers in the whole design against 18,088. In release run 073 of release 1.2 the
slice is unchanged and the top holds 45,642 cells (3,823 hold buffers), 104,862 in all, and in
release run 074 of release 1.3 the top holds 44,865, 104,085 in all. The layout of release 1.4
(run 075) holds 44,892 in the top, 104,112 in all, with the 27 cells of its hold rounds. The design was neither
padded nor cut to reach a size.

## Targets

Layout figures are from release run 075's layout, as release run 076 signed it off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 0.968 results per cycle | 0.96875 | 076, bench `test=workload` |
| Latency | at most 19 cycles, fixed | 18 in every run | 076, every bench run |
| Memory BIST time | at most 4,000 cycles | 2,725; all 40 macros pass on the RTL and the synthesized netlists | 076, bench `test=bist` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS 0 | slice +5.0 ps, top +5.0 ps (both routed, in `signoff`) | 076 |
| Hold at SS and FF, 8 ps uncertainty | WNS 0 | slice +3.8 ps at FF; top +5.1 ps at FF and +9.1 ps at SS (both routed, in `signoff`) | 076 |
| Port delays: key 400 ps, result 355 ps, APB and scan 5 ns | as stated | every port budget and port skew passes in `signoff` at both levels (top: result flops 31.8 and 26.7 ps from the mean at SS and FF against 44.4 ps) | 076 |
| Port budgets per slice | as derived in *Tannate-ACL slice budgets* | no pin outside its budget at SS and FF in any mode (`make check-budgets`) | 076 |
| Scan capture between APB registers and core | timed in shift mode | shift passes setup and hold at SS and FF on the routed top; flat timing passes shift (+9.1 ps hold at SS, +3.8 ps at FF) | 076 |
| SLVT share | at most 32% of cells | slice 0.2%, top 2.1% (both routed) | 076 |
| Starting utilization of a slice | 54% | 53.9% | 076 |
| Channels between slices | at most 12 um | 10.8 um spine and gap | 076 |
| Static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.27% VDD, 0.23% VSS; top 1.08% VDD, 1.10% VSS; at most 1.35% in all (both in `signoff`) | 076 |
| Scan chains | at most 600 flops, balanced within 10% | slice 311 to 312, top 579 to 580; shift and capture simulation pass on both routed netlists | 076 |
| Flat timing across both levels in func, shift, mbist | no violation | pass in every mode at SS and FF: setup +5.0 ps at SS, hold +9.1 ps at SS, +3.8 ps at FF | 076 |
| Cells | about 113,000 placed | 104,112: 4 x 14,805 in the slices and 44,892 in the top (routed) | 076 |
| SRAMs | 40 | 40 | |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the tools it calls:
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make check

This runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage` on
both levels (the slice is tested where it stands, by the top's bench, and by a bench of its own in mutants and coverage), the four-state reset
simulation and its failing case, the gate-level simulation of the APB side against a core reset at
each ps around a `CMD` write's setup and access edges (`make check-reset-race`) and its failing case, synthesis, floorplan and placement of the slice with the floorplan
and scan target check and its failing case, the scan simulation (shift through every chain and one
capture pattern) and its failing cases, `signoff run --early` on both levels, and the check of the
spine pin order table against its generator with its failing case. `.ci/run` installs pytest and
calls it.

`make signoff` rebuilds both levels to GDS and views, runs `signoff` on each, and then the project's
own checks: flat timing across both levels, the four-state and reset race simulations, the scan simulation of
the routed netlists and the floorplan, scan and SLVT targets on the final databases. It takes hours.
`make views` builds each level's hand-off views, which *Tannate-ACL integration notes* lists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the overwrite models of both SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model tests, scan, four-state and reset race benches, and the failing cases of the project's checks |
| `model/` | the Python reference model and table compiler; its tests are in `tests/model/` |
| `constraints/` | SDC for each level, with the mode chosen by a variable |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings by stage and per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and test note |
| `runs/` | the table of runs, run records and layout pictures |

`make views` builds both levels to GDS and hand-off views into `build/`; each stage is redone only
when the content of its inputs changes. `build/` may be a link to a scratch disk.
