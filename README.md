# Tannate-ACL

Tannate-ACL is a switch ingress ACL classifier. It takes one 104-bit packet key with a 12-bit tag in
every cycle of a 1.125 GHz clock and returns, 18 cycles later, the number of the first of up to 960
prioritized range rules that the key matches. It is built in ASAP7 as a top level (`acl_top`) and
four copies of a hardened slice (`acl_slice`), with 40 SRAM macros, SEC-DED protection and a
background scrubber on every table, March C- memory BIST, and full scan. Rule tables are loaded over
APB3.

![Placed top level](runs/acl_top-place.png)

The picture shows the placed top (run 046): the search region with its eight search macros at the
west, the four slices (green) in two mirrored pairs on the spine, and the result flops at the east
edge.

## Status

The design is **not signed off**. The slice (`acl_slice`) is signed off: its whole `signoff`
run reads SIGNOFF PASS (run 045, commit 112a9ef), and runs/signoff.csv holds that run's figures.
The top (`acl_top`) is built through its clock tree and global routing against the slice's final
views, and its detailed routing, GDS, whole sign-off run and the flat timing of both levels are
still open. Every item that fails stands in `signoff/pending` with its figure. The bench figures
come from commit a2fc96b, the slice's layout figures from run 045 (commit 112a9ef), and the top's
from runs 046 and 047 (commits 3ede9a3 and b0e71c1), except the channel widths and the top's
chains, which run 031 measured on the same floorplan.

Closed: function and bench (coverage 100% of lines and branches at the slice, mutants 28 of 30 and
19 of 20), the three locked bench goals, the floorplan and scan targets, and every check of the
slice, its static IR drop included (0.20% VDD and 0.31% VSS against its 0.5% share). The top's clock
tree now follows the plan's spine trunk, with its registers spread over 92 ps at SS and 52 ps at FF
and a 43.6 ps worst clock-pin slew at TT (run 046). Open: the top's setup, -63.4 ps at global route
on the core reset that reaches the result flops across the strip in one cycle (run 047; a
second reset synchronizer at the east edge would shorten it), the top's detailed routing (22,446
violations after its first pass and 112 after its fourth, stopped during its fifth), everything of the top
after it, flat timing, and the top's own logic at 48,059 cells against its estimate of 17,000
(runs 001, 004 and 046). RTL freeze is not declared, since the result register's reset may need a
synchronizer of its own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 0.968 results per cycle | 0.96875 | bench `test=workload` |
| Latency | at most 19 cycles, fixed | 18 in every run | bench, all runs |
| Memory BIST time | at most 4,000 cycles | 2,725; all 40 macros pass | bench `test=bist` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS 0 | slice +5.0 ps (routed); top -13.4 ps after the clock tree, -63.4 ps at global route | runs 045, 046, 047 |
| Hold at SS and FF, 8 ps uncertainty | WNS 0 | slice +14.4 ps at FF (routed); top +7.5 ps after repair at placement parasitics | runs 045, 046 |
| Port delays: key 400 ps, result 355 ps, APB and scan 5 ns | as stated | slice budgets pass in `signoff`; top in the SDC | run 045 |
| Scan capture between APB registers and core | timed in shift mode | worst hold +70.8 ps with ideal clocks | run 020 |
| SLVT share | at most 32% of cells | slice 0.5% (routed), top 4.9% (global route) | runs 045, 047 |
| Starting utilization of a slice | 54% | 54.5% | run 031 |
| Channels between slices | at most 12 um | 10.8 um spine and gap | run 031 |
| Static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.20% VDD, 0.31% VSS; top open | run 045 |
| Scan chains | at most 600 flops, balanced within 10% | slice 311 to 312 (routed), top 578 to 579 (placed); shift simulation passes | runs 045, 031 |
| Flat timing across both levels in func, shift, mbist | no violation | script ready (`make check-flat-timing`); top not routed | |
| Cells | about 113,000 placed | 117,567: 4 x 17,377 routed slices and 48,059 top cells after the tree | runs 045, 046 |
| SRAMs | 40 | 40 | |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the tools it calls:
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make check

This runs the reference model's tests, `signoff run --only lock,design,bench,mutants,coverage` on
both levels (the slice is tested where it stands, by the top's bench), the four-state reset
simulation and its failing case, synthesis, floorplan and placement of the slice with the floorplan
and scan target check and its failing case, the scan shift simulation and its failing cases, and
`signoff run --early` on both levels. `.ci/run` installs pytest and calls it.

`make signoff` rebuilds both levels to GDS and views, runs `signoff` on each, and then the project's
own checks: flat timing across both levels, the four-state simulation, the scan shift simulation of
the routed netlists and the floorplan, scan and SLVT targets on the final databases. It takes hours.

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
