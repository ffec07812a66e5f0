# Tannate-ACL

Tannate-ACL is a switch ingress ACL classifier. It takes one 104-bit packet key with a 12-bit tag in
every cycle of a 1.125 GHz clock and returns, 18 cycles later, the number of the first of up to 960
prioritized range rules that the key matches. It is built in ASAP7 as a top level (`acl_top`) and
four copies of a hardened slice (`acl_slice`), with 40 SRAM macros, SEC-DED protection and a
background scrubber on every table, March C- memory BIST, and full scan. Rule tables are loaded over
APB3.

![Outline of the routed top](runs/acl_top-outline.png)

The picture shows the routed top of run 048 in outline: the eight search macros (field and
level) in the search region at the west, the four slices in two mirrored pairs on the spine,
and the result region at the east edge, with the standard-cell density shaded.
runs/acl_top-final.png and runs/acl_slice-final.png show the routed wiring, and
runs/acl_slice-outline.png the slice.

## Status

The design is **not signed off**, and neither level is at present.

* `acl_slice`: its last whole `signoff` run (run 053, commit 6da2564) passes every check but
  `clocks` (six clock pins at 113.5 ps against 60 ps at TT, where the tree left six flops 37 um
  from their leaf buffer; the tree stage now moves such flops, commit 309a87b, not yet built)
  and `routing` (one M2 spacing violation that the new hold ECO stage left at a macro pin; the slice now takes its hold buffers at global route, commit 9b986ae,
  not yet built). The slice passed sign-off whole at run 045, before its inputs were given the
  150 ps edge that the top now holds them to.
* `acl_top`: its last whole `signoff` run is run 048 (SIGNOFF OPEN: `ir`, `drc`, `slack` and
  `electrical`). Run 054 builds the top with the grid sized from its current budget, the hold
  ECO stage in each mode, a buffer at every port and the slices' 150 ps input limit, against
  the slice of run 053. It routed with no violation (setup -9.6 ps at global-route
  parasitics; -31.2 ps and func hold -7.3 ps at FF on extracted parasitics before its ECO
  stages), and it was stopped during its setup ECO stage; its tree spread grew to 110.6 ps
  at SS, which cost 7,773 hold buffers after the tree. The new grid read
  1.12% VDD and 1.16% VSS in a trial on the layout of run 048 (an estimate, run 052), and the
  hold ECO stage took shift on the routed top of run 048 from -17.7 to +5.1 ps (run 052).

Every miss stands in `signoff/pending` with its figure, and runs/signoff.csv holds both levels'
recorded runs. Flat timing across both levels was last run on runs 045 and 048 and failed.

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
buffers and 151 input port buffers, less the buffers that repair removed. The design was
neither padded nor cut to reach a size.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 0.968 results per cycle | 0.96875 | bench `test=workload` |
| Latency | at most 19 cycles, fixed | 18 in every run | bench, all runs |
| Memory BIST time | at most 4,000 cycles | 2,725; all 40 macros pass | bench `test=bist` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS 0 | slice +7.4 ps, top +5.3 ps (both routed, in `signoff`) | runs 053, 048 |
| Hold at SS and FF, 8 ps uncertainty | WNS 0 | slice +10.5 ps at FF; top -7.8 ps at FF in func and mbist, -17.2 ps at SS in shift (both routed) | runs 053, 048 |
| Port delays: key 400 ps, result 355 ps, APB and scan 5 ns | as stated | slice budgets pass in `signoff`; top in the SDC | run 053 |
| Scan capture between APB registers and core | timed in shift mode | worst hold +70.8 ps with ideal clocks | run 020 |
| SLVT share | at most 32% of cells | slice 1.1%, top 3.3% (both routed) | runs 053, 048 |
| Starting utilization of a slice | 54% | 53.9% | run 045 |
| Channels between slices | at most 12 um | 10.8 um spine and gap | run 048 |
| Static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.20% VDD, 0.26% VSS; top 4.21% VDD, 3.23% VSS; a grid sized from the current budget read 1.12% and 1.16% in a trial on the layout of run 048 (estimate) | runs 053, 048, 052 |
| Scan chains | at most 600 flops, balanced within 10% | slice 311 to 312, top 578 to 579 (both routed); shift simulation passes on both routed netlists | runs 045, 048 |
| Flat timing across both levels in func, shift, mbist | no violation | setup -152.5 ps at SS in func and mbist, hold -21.5 ps (func) and -25.9 ps (shift) at SS | runs 045, 048 |
| Cells | about 113,000 placed | 112,482: 4 x 17,222 in the slices and 43,594 in the top (routed) | runs 053, 048 |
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
