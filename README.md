# Tannate-ACL

Tannate-ACL is a switch ingress ACL classifier. It takes one 104-bit packet key with a 12-bit tag in
every cycle of a 1.125 GHz clock and returns, 18 cycles later, the number of the first of up to 960
prioritized range rules that the key matches. It is built in ASAP7 as a top level (`acl_top`) and
four copies of a hardened slice (`acl_slice`), with 40 SRAM macros, SEC-DED protection and a
background scrubber on every table, March C- memory BIST, and full scan. Rule tables are loaded over
APB3.

![Outline of the routed top](runs/acl_top-outline.png)

The picture shows the routed top of release run 058 in outline: the eight search macros (field
and level) in the search region at the west, the four slices in two mirrored pairs on the spine,
and the result region at the east edge, with the standard-cell density shaded.
runs/acl_top-final.png shows its routed wiring, and runs/acl_slice-outline.png and
runs/acl_slice-final.png the slice of the same run.

## Status

The design is **not signed off**. The figures below come from release run 058, one `make signoff`
run of commit 5730b27 from a clean checkout in an empty build folder (runs/058-release-run.rst).

* `acl_slice`: **SIGNOFF PASS**, every check that applies (29) passes.
* `acl_top`: SIGNOFF FAIL. Setup and hold pass in every mode at every corner (+5.5 ps setup at SS,
  +8.0 ps hold at FF in shift), as do port skew (22.7 ps at SS, 39.4 ps at FF, against 44.4 ps),
  static IR drop (1.08% VDD and 1.10% VSS against 1.5%), routing, LVS and the other sign-off
  checks. `clocks` and `levels` failed only because their pending rows had nothing left under
  them, and both rows are removed. Slew is open on 10 pins at FF (up to 331.5 ps against
  320 ps, nine on one 44-load net of the search region), and DRC stays open on its `tool:` row.
* Flat timing across both routed levels passes setup in every mode (+5.5 ps at SS) and hold at FF
  (+1.0 ps), and misses hold at SS by 4.4 ps on five return paths from one slice.
* The four-state simulation, the scan shift and capture simulation of both routed netlists, the
  floorplan, scan and SLVT targets, and the failing case of each project check pass.
* Two weaknesses stand without a failing check. At SS the spine delivers the lookup and
  maintenance inputs of the east slice pair up to 667 ps after the slices' registers are
  clocked, against the 600 ps that the slice constraints allow the top; setup still passes at
  the slice views and in flat timing. The slice's timing view gives its clock-to-output arcs
  about 14% longer than flat timing reads them at SS, so the top's hold repair derates them
  (*Tannate-ACL slice budgets*).

The fixes for the two open classes (slew and capacitance repair on extracted parasitics in the
hold ECO stage, and a larger derate of the slices' arcs there) are in commits 51f371e and
967b8e6. Run 059 took run 058's folder on with the first of them: the top's hold ECO added 55
buffers and read +8.2 ps, but its new route put 8 pins over their slew limit, and the run was
stopped in the second route before sign-off (runs/059-hold-eco-slew.rst). Every miss stands in `signoff/pending` with its figure and cause, and
runs/signoff.csv holds both levels' recorded runs. There is no release yet, since release 1.0
waits for a `make signoff` run of a commit that carries these fixes.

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

Closure changed the count. The routed top of release run 058 holds 48,727 cells: 33,224 from
synthesis, 1,098 tie cells (one for each constant pin, since one tie cell drove 1,084 macro pins
at up to 22 ns in run 054), 6,933 hold buffers, 5,927 repeaters and timing-repair buffers, 1,311
clock-tree buffers and 234 port buffers. Most of the hold buffers went in after the tree, 4,994
of them in the shift pass on scan paths between neighbouring flops at its 25 ps margin. With the
slices of the same run (17,228 cells each) the design holds 117,639 placed cells. The design was
neither padded nor cut to reach a size.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 0.968 results per cycle | 0.96875 | 058, bench `test=workload` |
| Latency | at most 19 cycles, fixed | 18 in every run | 058, every bench run |
| Memory BIST time | at most 4,000 cycles | 2,725; all 40 macros pass on the RTL and the routed netlists | 058, bench `test=bist` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS 0 | slice +5.2 ps, top +5.5 ps (both routed, in `signoff`) | 058 |
| Hold at SS and FF, 8 ps uncertainty | WNS 0 | slice +14.1 ps at FF; top +8.0 ps at FF in shift (both routed, in `signoff`) | 058 |
| Port delays: key 400 ps, result 355 ps, APB and scan 5 ns | as stated | every port budget and port skew passes in `signoff` at both levels (top: key +5.9 ps at SS, result flops 22.7 and 39.4 ps from the mean at SS and FF against 44.4 ps) | 058 |
| Scan capture between APB registers and core | timed in shift mode | shift passes setup and hold on the routed top (+16.3 ps hold at SS) | 058 |
| SLVT share | at most 32% of cells | slice 0.9%, top 2.1% (both routed) | 058 |
| Starting utilization of a slice | 54% | 53.9% | 058 |
| Channels between slices | at most 12 um | 10.8 um spine and gap | 058 |
| Static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.20% VDD, 0.27% VSS; top 1.08% VDD, 1.10% VSS; at most 1.37% in all (both in `signoff`) | 058 |
| Scan chains | at most 600 flops, balanced within 10% | slice 311 to 312, top 578 to 579; shift and capture simulation pass on both routed netlists | 058 |
| Flat timing across both levels in func, shift, mbist | no violation | setup +5.5 ps at SS; hold +1.0 ps at FF, -4.4 ps at SS on five slice return paths in every mode | 058 |
| Cells | about 113,000 placed | 117,639: 4 x 17,228 in the slices and 48,727 in the top (routed) | 058 |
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
