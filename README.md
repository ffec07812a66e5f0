# Tannate-ACL

Tannate-ACL is a switch ingress ACL classifier. It takes one 104-bit packet key with a 12-bit tag in
every cycle of a 1.125 GHz clock and returns, 18 cycles later, the number of the first of up to 960
prioritized range rules that the key matches. It is built in ASAP7 as a top level (`acl_top`) and
four copies of a hardened slice (`acl_slice`), with 40 SRAM macros, SEC-DED protection and a
background scrubber on every table, March C- memory BIST, and full scan. Rule tables are loaded over
APB3.

![Placed top level](runs/acl_top-place.png)

The picture shows the placed top of run 048: the search region with its eight search macros at
the west, the four slices (green) in two mirrored pairs on the spine, and the result flops at the
east edge. runs/acl_top-final.png and runs/acl_slice-final.png show the routed layouts.

## Status

The design is **not signed off**. The slice (`acl_slice`) is signed off: its whole `signoff`
run reads SIGNOFF PASS (run 045, commit 112a9ef). The top (`acl_top`) is routed with no router
violation and has its GDS, views and a whole `signoff` run (run 048, scripts of commit a58edaa
with the final stage of commit 37c8d96). That run reads SIGNOFF OPEN: 25 checks pass, and
`ir`, `drc`, `slack` and `electrical` fail with their rows in `signoff/pending`, where every
other miss stands too. runs/signoff.csv holds both levels' recorded runs.
The bench figures come from commit a2fc96b, the slice's layout figures from run 045, and the
top's from run 048.

RTL freeze is declared at commit d454d21, the last change of `rtl/`. The slice outline is fixed
at 275.184 x 90.720 um (24,965 um2), where the synthesized cells and macros fill 53.9% of the
core, and the die at 766.368 x 192.240 um (147,327 um2). A later RTL change needs a reason from
a report, a review or a failing test.

Closed: function and bench (coverage 100% of lines and branches at the slice, mutants 28 of 30 and
19 of 20), the three locked bench goals, the floorplan and scan targets on both routed levels,
every check of the slice, and at the top setup (+5.3 ps at SS after the ECO stage), routing,
LVS, equivalence, crossings and the gate-level bench. The scan shift simulation passes on both
routed netlists.

Open at the top (run 048). The hold, slew and flat-timing items have fixes in the flow and the
SDC (commits 4310672 and 6c116ac) that no run has built through routing yet:

* hold: -7.8 ps at FF in func and -17.2 ps at SS in shift, since repair held 10 ps of margin at
  global-route parasitics;
* slew: 1.85 ns on the net of `test_mode`, which is constant in every mode so that repair passed
  over it, 0.53 ns on the slices' scan inputs, and 50 outputs driven straight from logic;
* static IR drop: 4.21% VDD and 3.23% VSS against the top's 1.5% share; the grid between the
  bumps and the slices needs more metal, not yet tried;
* DRC: 7,973 M4 markers, all inside the slices' bitmap macros, where the deck has neither layout
  nor pins for the nested SRAMs. This is listed as a fault of the command (`tool:`), and the
  slice's own sign-off DRC, which has the pins, stands in for that part of the layout;
* flat timing across both levels: setup -152.5 ps at SS on the maintenance bus into the east
  slice pair, where the slice pin sees a 931 ps edge that the slice's timing view neither
  limits nor models, and hold -21.5 ps at SS on the return path from the slices; the top's SDC
  now limits the slew on every pin, slice pins included;
* the top's own logic at 43,594 cells against its estimate of 17,000 (runs 001, 004 and 048).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 0.968 results per cycle | 0.96875 | bench `test=workload` |
| Latency | at most 19 cycles, fixed | 18 in every run | bench, all runs |
| Memory BIST time | at most 4,000 cycles | 2,725; all 40 macros pass | bench `test=bist` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS 0 | slice +5.0 ps, top +5.3 ps (both routed, in `signoff`) | runs 045, 048 |
| Hold at SS and FF, 8 ps uncertainty | WNS 0 | slice +14.4 ps at FF; top -7.8 ps at FF in func and mbist, -17.2 ps at SS in shift (both routed) | runs 045, 048 |
| Port delays: key 400 ps, result 355 ps, APB and scan 5 ns | as stated | slice budgets pass in `signoff`; top in the SDC | run 045 |
| Scan capture between APB registers and core | timed in shift mode | worst hold +70.8 ps with ideal clocks | run 020 |
| SLVT share | at most 32% of cells | slice 0.5%, top 3.3% (both routed) | runs 045, 048 |
| Starting utilization of a slice | 54% | 53.9% | run 045 |
| Channels between slices | at most 12 um | 10.8 um spine and gap | run 048 |
| Static IR drop | 2% per rail (0.5% slice, 1.5% top) | slice 0.20% VDD, 0.31% VSS; top 4.21% VDD, 3.23% VSS | runs 045, 048 |
| Scan chains | at most 600 flops, balanced within 10% | slice 311 to 312, top 578 to 579 (both routed); shift simulation passes on both routed netlists | runs 045, 048 |
| Flat timing across both levels in func, shift, mbist | no violation | setup -152.5 ps at SS in func and mbist, hold -21.5 ps (func) and -25.9 ps (shift) at SS | runs 045, 048 |
| Cells | about 113,000 placed | 113,102: 4 x 17,377 in the slices and 43,594 in the top (routed) | runs 045, 048 |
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
