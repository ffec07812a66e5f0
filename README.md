# Tannate-ACL

Tannate-ACL is a switch ingress ACL classifier. It takes one 104-bit packet key with a 12-bit tag in
every cycle of a 1.125 GHz clock and returns, 18 cycles later, the number of the first of up to 960
prioritized range rules that the key matches. It is built in ASAP7 as a top level (`acl_top`) and
four copies of a hardened slice (`acl_slice`), with 40 SRAM macros, SEC-DED protection and a
background scrubber on every table, March C- memory BIST, and full scan. Rule tables are loaded over
APB3.

![Placed top level](runs/acl_top-place.png)

The picture shows the placed top (run 031): the search region with its eight search macros at the
west, the four slices (green) in two mirrored pairs on the spine, and the result flops at the east
edge.

## Status

The design is **not signed off**. The RTL, testbench, reference model, constraints, scan chains
and the flow through detailed placement exist for both levels, and both levels meet the placement
timing mark (WNS no worse than -45 ps). Clock trees, routing, GDS, flat timing and whole sign-off
runs are the next work; every item that would fail a whole run today is listed in
`signoff/pending`. The bench figures come from commit 174861a and the layout figures from run 031
(commit 4ba2a3d).

Closed: function and bench (`signoff` design, bench, coverage at 99.5% of lines and 98.0% of
branches, and mutants at 28 of 30 and 19 of 20 for the slice, 28 of 30 and 18 of 20 for the top),
the three locked bench goals, the floorplan and scan targets at placement, and the placement timing
mark. Open: everything from the clock tree on, the buffer tree of `scan_en` in shift mode, and the
top's own logic at about twice its estimate of 17,000 cells (runs 001 and 004).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 0.968 results per cycle | 0.96875 | bench `test=workload` |
| Latency | at most 19 cycles, fixed | 18 in every run | bench, all runs |
| Memory BIST time | at most 4,000 cycles | 2,725 | bench `test=bist` |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 27 ps uncertainty | WNS 0 | slice +36.2 ps, top +10.1 ps, placed with ideal clocks | run 031 |
| Hold at SS and FF, 8 ps uncertainty | WNS 0 | not yet | |
| Port delays: key 400 ps, result 355 ps, APB and scan 5 ns | as stated | in the SDC; the `sdc` check of `--early` passes | `make check-early` |
| Scan capture between APB registers and core | timed in shift mode | worst hold +70.8 ps with ideal clocks | run 020 |
| SLVT share | at most 32% of cells | slice 0.0%, top 0.4% (placed) | run 031 |
| Starting utilization of a slice | 54% | 54.5% | run 031 |
| Channels between slices | at most 12 um | 10.8 um spine and gap | run 031 |
| Static IR drop | 2% per rail (0.5% slice, 1.5% top) | not yet | |
| Scan chains | at most 600 flops, balanced within 10% | slice 311 to 312, top 578 to 579; shift simulation passes on every chain | runs 030, 031 |
| Flat timing across both levels in func, shift, mbist | no violation | not yet | |
| Cells | about 113,000 placed | 94,496 placed (4 x 14,029 + 38,380) | run 031 |
| SRAMs | 40 | 40 | |

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and the tools it calls:
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout with its Python
module, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Test command

    make check

This runs the reference model's tests, `signoff run --only lock,design,bench,mutants` on both levels
(the slice is tested where it stands, by the top's bench), synthesis, floorplan and global placement
of the slice with their checks, the floorplan and scan target check with its failing case, and
`signoff run --early` on both levels. `.ci/run` installs pytest and calls it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the overwrite models of both SRAM macros |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model and table compiler; its tests are in `tests/model/` |
| `constraints/` | SDC for each level, with the mode chosen by a variable |
| `flow/` | Yosys and OpenROAD scripts, one per stage, with settings by stage and per level |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs, run records and layout pictures |

`make place` builds both levels through detailed placement into `build/`; each stage is redone only
when the content of its inputs changes.
