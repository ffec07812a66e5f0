# Tannate-ACL

Tannate-ACL is a switch ingress ACL classifier. It takes one 104-bit packet key with a 12-bit tag in
every cycle of a 1.125 GHz clock and returns, 18 cycles later, the number of the first of up to 960
prioritized range rules that the key matches. It is built in ASAP7 as a top level (`acl_top`) and
four copies of a hardened slice (`acl_slice`), with 40 SRAM macros, SEC-DED protection and a
background scrubber on every table, March C- memory BIST, and full scan. Rule tables are loaded over
APB3.

![Outline of the routed top](runs/acl_top-outline.png)

The picture shows the routed top of release run 060 in outline: the eight search macros (field
and level) in the search region at the west, the four slices in two mirrored pairs on the spine,
and the result region at the east edge, with the standard-cell density shaded.
runs/acl_top-final.png shows its routed wiring, and runs/acl_slice-outline.png and
runs/acl_slice-final.png the slice of the same run.

## Release 1.1, in progress

Release 1.1 is the block's first power and area recovery, with no change of function: the RTL stays
at its freeze and the testbench is locked. It is not cut. Its two release runs so far, 062 and 063
(`make signoff SIGNOFF_ARGS=--record` from clean checkouts of e1b37ad and b3bfe8d,
runs/062-release-run.rst and runs/063-release-run.rst), signed off the slice each time. Run 063
fixed run 062's flat hold miss on the slice outputs and its output loads, but the top failed
sign-off on hold of two scan paths that the setup ECO had made faster and on port skew at FF of
one result register, and six maintenance inputs lay outside their budget. Until a release run
passes, the signed-off state is release 1.0, below. What changed against release 1.0:

* Slice budgets from the routed top of run 060 (*Tannate-ACL slice budgets*): the lookup,
  maintenance and reset inputs reach the pin 30 to 680 ps after the slice's registers are clocked
  (40 ps for `rst_n`, 50 ps for `scan_in`), and outputs carry 32 fF (45 fF on `scan_out`). The
  top gives the slices' `scan_en` pins a net of their own, since through the top's scan-enable
  tree it reached them 3.5 ns after the port. `make check-budgets` fails on any pin outside its
  budget and runs in the release run.
* Hold margins from their cause (*Tannate-ACL specification*, section "Hold margins"): each
  repair stage covers the fall of hold slack to the extracted parasitics that 99% of endpoints
  stay within in run 060 (6 ps in the slice and 11 ps at the top after the tree, 5 and 8 ps at
  global route, 6 ps in the hold ECO for flat timing and its own route), in place of 25 to 30 ps
  in the shift passes. The top's APB inputs take their own 27 ps in `shift`. The hold ECO repairs
  all three modes and routes the level once.
* Scan chains keep the flops behind the test clock mux together, since each link between that
  tree and the register tree took a chain of hold buffers in `shift`.
* A threshold-voltage recovery stage between the setup ECO and the final stage takes LVT cells
  back to RVT, and SLVT to LVT, where every mode keeps its margins at SS, FF and TT. It keeps
  the cells before slice inputs as they are.
* The hold ECO takes the slices' arcs at 0.76 of the view, and the views carry each slice
  output's load budget as its capacitance limit.

| Figure | Release 1.0 (run 060) | Run 062 | Run 063 |
|---|---|---|---|
| `acl_slice` sign-off | PASS | PASS (27 passed) | PASS (28 passed) |
| `acl_top` sign-off | OPEN on the DRC `tool:` row | OPEN on the DRC `tool:` row (27 passed) | **FAIL**: hold -4.4 ps at SS on a scan path, port skew 50.5 ps at FF against 44.4 ps (26 passed) |
| Flat timing, func, shift and mbist at SS and FF | pass | **fails** hold at SS by 3.5 ps (slice outputs) | **fails** hold by 4.4 ps at SS on the same scan path alone |
| Slice budgets table | not part of that run | **fails**: inputs up to 700.6 ps against 680 ps, two outputs at 28.3 fF against 25 fF | **fails**: six inputs up to 684.9 ps against 680 ps |
| Hold buffers in the whole design | 18,088 | 4,382 (4 x 316 + 3,118) | 4,173 (4 x 263 + 3,121) |
| Placed cells of the whole design | 117,691 | 104,356 (4 x 14,866 + 44,892) | 104,175 (4 x 14,805 + 44,955) |
| LVT cells, slice and top | 11,517 and 32,349 (67% and 66%) | 2,098 and 5,978 (14% and 13%) | 2,147 and 6,248 (15% and 14%) |
| `power_mw` of slice and top, workload at TT | 55.30 and 290.20 mW | 55.24 and 289.09 mW | 55.24 and 289.28 mW |
| Leakage of slice and top | 1.052 and 1.097 mW | 1.037 and 1.071 mW | 1.037 and 1.067 mW |

Power moves little because the macros take 49.27 mW of each slice and 270.33 mW at the top, and
the SRAM views' own leakage (1.031 mW a level) is most of each leakage figure. The standard cells
of the whole design fell from 43.74 to 42.64 mW in run 062. Run 060's figures are in
runs/060-recovery-baseline.rst and the trials in runs/061-recovery-trials.rst.

Open for release 1.1, from run 063. Each has a fix on main that release run 065 (from commit
c5bb305) is building, and their rows were taken out of `signoff/pending` ahead of that run, since
sign-off fails on a pending row with nothing left under it. Until run 065 passes they stay open:

* Hold at the top and in flat timing: the setup ECO swapped two boundary flops of the search
  region to SLVT, and the scan paths that they launch missed hold by 4.4 ps at SS and 3.5 ps at
  FF. The ECO now takes back every swap on a hold path under 4 ps, which on run 063's database
  kept hold at +8.2 ps at SS and +3.1 ps at FF with setup at +5.2 ps (commit 10c9b9f).
* Slice budgets: the top's repairs aim at the views' setup checks, which allow more than the
  680 ps budget. The setup ECO now holds each slice input to the budget less 5 ps with a max
  delay on the pin, which on run 063's database left the maintenance inputs at 669.5 ps (commit
  10c9b9f).
* Port skew at FF: `res_error`'s register sat 50.5 ps after the mean of all registers at FF
  (14.8 ps at SS). The tree's padding counts each delay buffer at 29.6 ps where one adds about
  17 ps, and left the search region 26 ps short of its target and the result leaves nearer it
  (runs/064-result-clock-trials.rst). The result leaves are now padded last, to the key
  registers less 10 ps, which on run 063's placed database puts the result registers 31 to 39 ps
  ahead of the mean at SS and 17 to 22 ps after it at FF, before the about 10 ps that routing
  added in run 063 (commit c5bb305).
* The `acl_top:drc` `tool:` row of release 1.0 stands, with 7,945 M4.W.3 and 28 M4.S.2 markers in
  runs 062 and 063, in each run all inside the 32 bitmap macro outlines.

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

The status of release 1.0, from release run 060. The slice is signed off and the top is **not**:
its sign-off is open on the DRC `tool:` row above.

* `acl_slice`: **SIGNOFF PASS**, every check that applies (29) passes: setup +5.2 ps at SS,
  hold +14.1 ps at FF, IR 0.20% / 0.27%, 17,228 cells.
* `acl_top`: every check but `drc` passes. Setup and hold pass in every mode at every corner
  (+5.5 ps setup at SS, +8.4 ps hold at FF in shift), as do port skew (21.5 ps at SS, 40.0 ps at
  FF, against 44.4 ps), slew and capacitance (worst 301.2 ps at FF against 320 ps), static IR
  drop (1.08% VDD and 1.10% VSS against 1.5%), routing, LVS and the rest.
* Flat timing across both routed levels passes in every mode at SS and FF (setup +5.5 ps, hold
  +8.4 ps; hold at SS, -4.4 ps in run 058, is +11.5 ps).
* The four-state simulation, the scan shift and capture simulation of both routed netlists, the
  floorplan, scan and SLVT targets, and the failing case of each project check pass.
* Weaknesses that no check fails:
  * At SS the spine delivers the lookup and maintenance inputs of the east slice pair up to
    666 ps after the slices' registers are clocked, against the 600 ps that the slice
    constraints allow the top; setup still passes at the slice views and in flat timing
    (*Tannate-ACL slice budgets*).
  * The level views hold late arcs only: OpenSTA writes each clock-to-output arc from the late
    path, and a Liberty table holds one value. The slice's arcs are thus up to about 9% longer
    than their early value, the top's sign-off reads hold on the slice outputs as better than it
    is, and the top's hold repair derates the slice arcs to 0.84 to stand for it. Flat timing is
    the hold check across the slice boundary (*Tannate-ACL integration notes*, Hand-off).
  * The hold ECO buffers nets within 5% of their slew or capacitance limit before it routes the
    level again. That covered run 060's one new route; it is not a bound for other routes.

Every run is in runs/runs.csv with its record in runs/, and runs/signoff.csv holds both levels'
recorded sign-off figures, from run 062.

RTL freeze is declared at commit d454d21, the last change of `rtl/`. The slice outline is fixed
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
slices of the same run (17,228 cells each) the design holds 117,691 placed cells. The design was
neither padded nor cut to reach a size.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 0.968 results per cycle | 0.96875 | 060, bench `test=workload` |
| Latency | at most 19 cycles, fixed | 18 in every run | 060, every bench run |
| Memory BIST time | at most 4,000 cycles | 2,725; all 40 macros pass on the RTL and the routed netlists | 060, bench `test=bist` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS 0 | slice +5.2 ps, top +5.5 ps (both routed, in `signoff`) | 060 |
| Hold at SS and FF, 8 ps uncertainty | WNS 0 | slice +14.1 ps at FF; top +8.4 ps at FF in shift (both routed, in `signoff`) | 060 |
| Port delays: key 400 ps, result 355 ps, APB and scan 5 ns | as stated | every port budget and port skew passes in `signoff` at both levels (top: key +7.4 ps at SS, result flops 21.5 and 40.0 ps from the mean at SS and FF against 44.4 ps) | 060 |
| Scan capture between APB registers and core | timed in shift mode | shift passes setup and hold on the routed top (+22.7 ps hold at SS) | 060 |
| SLVT share | at most 32% of cells | slice 0.9%, top 2.1% (both routed) | 060 |
| Starting utilization of a slice | 54% | 53.9% | 060 |
| Channels between slices | at most 12 um | 10.8 um spine and gap | 060 |
| Static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.20% VDD, 0.27% VSS; top 1.08% VDD, 1.10% VSS; at most 1.37% in all (both in `signoff`) | 060 |
| Scan chains | at most 600 flops, balanced within 10% | slice 311 to 312, top 578 to 579; shift and capture simulation pass on both routed netlists | 060 |
| Flat timing across both levels in func, shift, mbist | no violation | pass in every mode at SS and FF: setup +5.5 ps at SS, hold +8.4 ps at FF in shift, +11.5 ps at SS | 060 |
| Cells | about 113,000 placed | 117,691: 4 x 17,228 in the slices and 48,779 in the top (routed) | 060 |
| SRAMs | 40 | 40 | |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the tools it calls:
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make check

This runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage` on
both levels (the slice is tested where it stands, by the top's bench, and by a bench of its own in mutants and coverage), the four-state reset
simulation and its failing case, synthesis, floorplan and placement of the slice with the floorplan
and scan target check and its failing case, the scan simulation (shift through every chain and one
capture pattern) and its failing cases, `signoff run --early` on both levels, and the check of the
spine pin order table against its generator with its failing case. `.ci/run` installs pytest and
calls it.

`make signoff` rebuilds both levels to GDS and views, runs `signoff` on each, and then the project's
own checks: flat timing across both levels, the four-state simulation, the scan simulation of
the routed netlists and the floorplan, scan and SLVT targets on the final databases. It takes hours.
`make views` builds each level's hand-off views, which *Tannate-ACL integration notes* lists.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the overwrite models of both SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `tests/` | model tests, scan and four-state benches, and the failing cases of the project's checks |
| `model/` | the Python reference model and table compiler; its tests are in `tests/model/` |
| `constraints/` | SDC for each level, with the mode chosen by a variable |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings by stage and per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and test note |
| `runs/` | the table of runs, run records and layout pictures |

`make views` builds both levels to GDS and hand-off views into `build/`; each stage is redone only
when the content of its inputs changes. `build/` may be a link to a scratch disk.
