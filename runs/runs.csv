run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
001,2026-12-24,fc08933,acl_slice,synth,-,-,-,-,-,1910.1,"12705 cells, 2492 flops, 12 clock gates; SS Liberty, LVT logic, RVT flops"
001,2026-12-24,fc08933,acl_top,synth,-,-,-,-,-,5423.5,"37083 cells, 7051 flops, 86 clock gates; over the 34000-cell limit"
002,2026-12-24,fc08933,acl_slice,place,-116.5,-13095.3,-,-,-,2325.9,"scratch SDC; repair_design only; maintenance decoder path T13 to staging"
002,2026-12-24,fc08933,acl_slice,place,0.0,0.0,-,0,-,2327.6,"scratch SDC; repair_timing added: +5.7 ps, 188 SLVT cells (1.3%)"
003,2026-12-24,fc08933,acl_slice,place,-39.9,-2742.0,-,-,-,2321.3,"committed SDC; repair_design only; same path"
003,2026-12-24,fc08933,acl_slice,place,-0.3,-0.3,-,0,-,2321.9,"committed SDC; with repair_timing; 42 SLVT cells (0.3%); utilization 54.9%"
004,2026-12-24,fc08933,acl_slice,place_repair_design,-150.6,-17773.4,-,-,-,2327.7,"RTL of 04:42; repair_design only; same path"
004,2026-12-24,fc08933,acl_slice,place,-1.1,-1.4,-,0,-,2336.5,"RTL of 04:42; with repair_timing"
005,2026-12-24,a24a600,acl_top,place_repair_design,-288.6,-456163.2,-,-,-,6569.9,"slice views from placed slice; repair_design only; boundary register writes"
005,2026-12-24,a24a600,acl_top,place,-69.1,-79862.0,-,0,-,6590.8,"with repair_timing; 2130 failing endpoints; 1443 SLVT cells (3.3%)"
006,2026-12-24,a24a600,acl_slice,place_repair_design,0.0,0.0,-,-,-,2197.2,"RTL of 05:11: staging takes the raw word at T14 and is decoded a cycle later; worst slack +60.7"
006,2026-12-24,a24a600,acl_slice,place,0.0,0.0,-,0,-,2197.2,"worst slack +58.7; 13963 cells, 1 SLVT cell; utilization 54.5%"
008,2026-12-24,aa98efa,acl_top,place_repair_design,-190.9,-9847.4,-,-,-,6278.7,"RTL of aa98efa (34779 cells); result flops fixed at the east edge; level-4 decode to error and returns"
008,2026-12-24,aa98efa,acl_top,place,-8.0,-10.4,-,0,-,6289.3,"repair_timing with 10 ps margin"
009,2026-12-24,e7380e4,acl_top,place_repair_design,-73.3,-307.5,-,-,-,6265.6,"RTL of e7380e4 (34896 cells, 7376 flops)"
009,2026-12-24,e7380e4,acl_top,place,0.0,0.0,-,0,-,6265.6,"worst slack +9.0; 60 SLVT cells"
030,2026-12-24,e7380e4,acl_slice,gplace,0.0,0.0,-,-,-,2199.8,"scan chains stitched: 8 of 311 to 312 flops; SDC copy with scan_in held low outside shift"
030,2026-12-24,e7380e4,acl_slice,place,0.0,0.0,-,0,-,2199.8,"worst slack +36.2 (+44.8 with the chains taken off); floorplan targets all met"
030,2026-12-24,e7380e4,acl_top,gplace,-87.9,-701.6,-,-,-,6253.9,"scan chains stitched: 12 of 614 flops, over the 600 limit; SDC copy as the slice"
030,2026-12-24,e7380e4,acl_top,place,0.0,0.0,-,0,-,6258.7,"worst slack +7.3 (+8.0 with the chains taken off); 65 SLVT cells"
031,2026-12-24,4ba2a3d,acl_slice,place,0.0,0.0,-,0,-,2199.8,"rebuilt from a clean build folder; worst slack +36.2; 14029 cells; chains 4 x 311 and 4 x 312"
031,2026-12-24,4ba2a3d,acl_top,place,0.0,0.0,-,0,-,6102.7,"LOAD beats off the op pipeline: 6946 scan flops, 12 chains of 578 to 579; worst slack +10.1; 38380 cells; 162 SLVT (0.4%); floorplan targets all met"
040,2026-12-24,d598bc4,acl_slice,cts,0.0,0.0,8.4,-,-,-,"clock tree, chains stitched; setup +9.6 at SS, hold +8.4 at FF (placement parasitics); SRAM clocks 3 ps behind their flops at FF"
041,2026-12-24,d598bc4,acl_slice,final,0.0,0.0,-11.8,0,0,2358.2,"first whole sign-off: setup +3.3, shift hold -11.8 at SS; 12 slew misses; IR 0.55/0.62%; 15077 cells"
042,2026-12-24,3127488,acl_top,cts,-120.1,-2152.7,-,-,-,-,"scratch folder; gated registers 150 ps behind the rest at SS; with 40 ps macro advance -171.3"
043,2026-12-24,9b8dbf2,acl_slice,final,0.0,0.0,16.6,0,0,2505.6,"whole sign-off: all checks but ir pass; setup +5.4 after 3 VT swaps by ECO (-24.9 before); IR 0.50/0.73%; 17369 cells"
044,2026-12-24,6e281ae,acl_top,place,0.0,0.0,-,0,-,6105.1,"against the slice views of run 043; worst slack +11.8; 38416 cells; 0.4% SLVT"
044,2026-12-24,6e281ae,acl_top,cts,-149.6,-2653.8,-160.9,-,-,6329.8,"tree built; repair stopped before it finished; by hand from the tree, VT swaps reach -102.4 in 190 s"
045,2026-12-24,112a9ef,acl_slice,final,0.0,0.0,14.4,0,0,2508.8,"M5 pairs at 2.7 um: whole sign-off passes; IR 0.20/0.31%; setup +5.0 after 3 VT swaps (-22.9 before); 17377 cells"
046,2026-12-24,3ede9a3,acl_top,cts,-13.4,-,7.5,-,-,7055.8,"tree along the spine: spread 92/52 ps SS/FF, slew 43.6 ps TT; -7.2 func after repair, -13.4 after mbist; 48059 cells, 6704 shift hold buffers"
047,2026-12-24,b0e71c1,acl_top,route_global,-63.4,-1068.0,-,0,-,7072.9,"no overflow; reset to result flops across the strip -63.4 after repair; detailed route 22446 violations after pass 1, 4145 after pass 2, 3382 after pass 3, 112 after pass 4, stopped in pass 5 at 82"
048,2026-12-25,a58edaa,acl_top,final,0.0,0.0,-17.2,0,0,6719.1,"routed with no router violation; setup +5.3 after ECO; hold -7.8 FF func, -17.2 SS shift; IR 4.21/3.23%; slew 1.85 ns on test_mode; 43594 cells, SLVT 3.3%; shift hold buffers 448; 7973 deck markers inside the slices' bitmap macros (tool)"
051,2026-12-25,0145d04,acl_slice,final,0.0,0.0,14.8,0,0,2492.7,"150 ps input edge; SIGNOFF FAIL: sdc (no driving cell on the inputs) and electrical (one scan input 321.7 ps); 17200 cells"
053,2026-12-25,6da2564,acl_slice,final,0.0,0.0,10.5,0,1,2499.1,"inputs driven by BUFx2 and 19 fF; hold ECO to 10 ps: SIGNOFF FAIL on 6 clock pins at 113 ps and 1 M2 spacing violation, both from the ECO stage; 17222 cells"
054,2026-12-25,ab8f762,acl_top,cts,-8.4,-,7.9,-,-,-,"new grid, 150 ps slice inputs, port buffers: spread 110.6/54.1 ps SS/FF as built; hold buffers 2342 func, 5430 shift, 1 mbist; 48497 cells"
054,2026-12-25,ab8f762,acl_top,route_global,-77.4,-2773.7,-,0,-,7092.2,"no overflow; setup repair stopped at its move limit at -16.3"
054,2026-12-25,ab8f762,acl_top,route_repaired,-9.6,-,-,0,-,-,"after setup and hold repair at global route (248 func hold buffers); 48754 cells"
054,2026-12-25,ab8f762,acl_top,route,-9.6,-,11.8,0,0,-,"detailed route 0 violations (52 min, 12 threads, 33.6 GB peak); figures at global-route parasitics"
054,2026-12-25,ab8f762,acl_top,eco_before,-31.2,-164.9,-7.3,0,0,-,"extracted parasitics before the ECO stages; stopped in the setup ECO stage"
056,2026-12-25,d0c1276,acl_slice,final,0.0,0.0,14.1,0,0,2501.3,"far flops moved to their nearest leaf buffer (31); clock slew 30.3 ps at TT; no hold ECO needed; sign-off passes every check it ran (failed only on the two pending rows, now removed); 17228 cells"
054,2026-12-25,e0521a1,acl_top,eco_hold,-0.0,-0.0,8.6,0,0,-,"continued from eco.odb: func hold ECO 18 buffers with every net routed again (0 violations, 55 min); DRT-1231 stops when only touched nets were routed"
054,2026-12-25,8dcb677,acl_top,final,0.0,0.0,8.6,0,0,7117.6,"setup ECO last: 10 swaps, +5.0 ps; SIGNOFF FAIL: slack and ir pass (IR 1.15/1.13%), port skew 58.9 ps at SS, 1107 slew pins (tie nets 22 ns), levels (slice 053), drc tool row; 48772 cells"
054,2026-12-25,8dcb677,flat,final,0.9,0.0,-2.7,-,-,-,"flat timing with slices of 053: setup passes in all modes, hold at SS passes, hold -2.7 ps at FF on mt_data[29] into slices 0 and 1"
057,2026-12-25,9a62232,acl_top,cts_built,-161.4,-,-,-,-,-,"tree alone from run 054's placement with guarded late-branch moves: spread 86.3/42.0 ps SS/FF (110.6/54.1 before); -balance_levels and -delay_buffer_derate 0.5 changed nothing"
057,2026-12-25,c8ad8d2,acl_top,cts_built,-146.4,-,-,-,-,6437.7,"from floorplan with tie cells per pin, late-branch moves and 14 ps spine lag: spread 71.1/51.9 ps SS/FF; result flops -31/+21 ps from the mean; 41331 cells"
058,2026-12-25,5730b27,acl_slice,final,5.2,0.0,14.1,0,0,2501.3,"release run from a clean checkout: SIGNOFF PASS (29 passed), the figures of run 056; 17228 cells"
058,2026-12-25,5730b27,acl_top,route,0.7,0.0,-,0,0,7081.0,"global route -70.2 ps, +0.7 after repair (45 slew and 182 hold buffers); detailed route 0 violations in 41 min"
058,2026-12-25,5730b27,acl_top,final,5.5,0.0,8.0,0,7891,7081.3,"hold ECO func only (4 buffers), setup ECO -36.0 to +5.4 ps (35 swaps); SIGNOFF FAIL on stale pending rows clocks and levels (both pass: port skew 22.7/39.4 ps SS/FF), 10 slew pins at FF (331.5 ps), drc tool row; IR 1.08/1.10%; 48727 cells"
058,2026-12-25,5730b27,flat,final,5.5,0.0,-4.4,-,-,-,"flat timing: setup passes in every mode, hold at FF +1.0 ps, hold at SS -4.4 ps on five u_slice1 mt_rdata return paths"
059,2026-12-26,51f371e,acl_slice,final,5.2,0.0,14.1,0,0,2501.3,"run 058's folder taken on: slice ECO stages ran again with nothing to repair, views unchanged byte for byte; SIGNOFF PASS"
059,2026-12-26,51f371e,acl_top,eco_hold,-38.8,-,8.2,-,0,-,"hold ECO func with slices' arcs at 0.84: -5.8 to +8.2 ps hold, 55 buffers, route 0 violations in 50 min, then 8 slew pins at FF; shift pass began a second route; stopped at the session's end"
060,2026-12-26,2af90a7,acl_slice,final,5.2,0.0,14.1,0,0,2501.3,"release run (make signoff of 2af90a7 from a clean checkout): slice views the same byte for byte as run 058; SIGNOFF PASS (29 passed)"
060,2026-12-26,2af90a7,acl_top,eco_hold,-31.2,-,9.7,-,0,7085.3,"hold ECO func with the slices' arcs at 0.84: -5.8 to +9.7 ps with 55 hold buffers and one buffer within the 5% slew margin, one route of 47 min with 0 violations and 0 slew or capacitance violations after; shift and mbist added nothing"
060,2026-12-26,2af90a7,acl_top,final,5.5,0.0,8.4,0,7891,7085.3,"setup ECO -31.2 to +5.5 ps; SIGNOFF FAIL only on the stale electrical pending row (slew passes everywhere, worst 301.2 ps at FF) and OPEN drc tool row; IR 1.08/1.10%; 48779 cells"
060,2026-12-26,2af90a7,flat,final,5.5,0.0,8.4,-,-,-,"flat timing passes in every mode at SS and FF: setup +5.5 ps, hold +8.4 ps (shift FF), hold SS +11.5 ps (run 058: -4.4)"
060,2026-12-26,2af90a7,acl_top,final,5.5,0.0,8.4,0,7891,7085.3,"signoff run again on the same build folder with the empty electrical pending row removed: SIGNOFF OPEN, 29 passed, open only on the drc tool row"
061,2026-12-26,e18753a,acl_slice,eco_hold,-20.8,-65.2,4.4,0,0,2331.7,"trial: slice budgets from run 060 (inputs 30 to 680 ps at the pin), hold margins 6 / 5 / 4 ps, BUFx2 hold buffers; at 10 ps earliest the T11 flops missed hold by 4.5 ps with no room under setup; hold ECO 2 buffers and one route of the level"
061,2026-12-26,30b7daf,acl_slice,final,5.1,0.0,4.2,0,0,2331.7,"trial: SIGNOFF PASS (27 passed, lock not applicable outside the project folder), 14856 cells, 309 hold buffers (run 060: 2776), LVT 2048 (11517), power 55.24 mW (55.30), IR 0.23%"
061,2026-12-26,9a2df9a,acl_top,route,-,-,-,0,-,-,"trial with run 060's slice views: shift pass after the tree 582 hold buffers (run 060: 4994), func pass 2008 (1874); scan_en reaches the slices 895 ps after the port at SS on the placed tree (3488 ps)"
061,2026-12-26,9a2df9a,acl_top,eco,5.1,0.0,3.0,0,0,-,"trial with run 060's slice views: routed clean in 68 min; hold ECO 156 hold buffers in func and one route of the level, every mode +2.0 ps after it, 8 pins over the slew limit at FF (327.2 ps); setup ECO -29.9 to +5.1 ps at SS"
062,2026-12-26,e1b37ad,acl_slice,final,5.0,0.0,6.4,0,0,2332.6,"release run: SIGNOFF PASS (27 passed, lock not applicable outside the project folder), 14866 cells, 316 hold buffers (run 060: 2776), LVT 2098 (11517), power 55.24 mW (55.30), IR 0.20%/0.23%"
062,2026-12-26,e1b37ad,acl_top,route,2.1,-,-,0,0,-,"release run: hold buffers after the tree 2411 func, 554 shift (run 060: 4994), 15 mbist; 84 at global route; detailed route 0 violations"
062,2026-12-26,e1b37ad,acl_top,final,5.1,0.0,6.2,0,7973,6801.2,"release run: SIGNOFF OPEN (27 passed, open only on the drc tool row, 7945 M4.W.3 and 28 M4.S.2 all inside the bitmap macro outlines), 44892 cells, 3118 hold buffers (6984), LVT 5978 (32349), power 289.09 mW (290.20); flat timing fails hold at SS by 3.5 ps on 9 paths from the east pair's rs_index outputs; check-budgets fails, lk/mt inputs up to 700.6 ps at SS against 680 after the threshold-voltage stage"
063,2026-12-27,b3bfe8d,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"release run: SIGNOFF PASS (28 passed), 14805 cells, 263 hold buffers (run 060: 2776), LVT 2147 (11517), power 55.24 mW (55.30), IR 0.27%/0.23%; the final stage's own report read -16.6 ps at SS from constraints read before the extracted parasitics"
063,2026-12-27,b3bfe8d,acl_top,route,10.1,0.0,8.0,0,0,-,"release run: hold buffers after the tree 2087 func, 606 shift, 7 mbist; 178 at global route; detailed route 0 violations"
063,2026-12-27,b3bfe8d,acl_top,final,3.2,0.0,-4.4,0,7973,6809.6,"release run: SIGNOFF FAIL (26 passed): hold -4.4 ps at SS and -3.5 ps at FF on scan paths from two boundary flops that the setup ECO made SLVT, port skew 50.5 ps at FF on res_error; drc tool row 7945 M4.W.3 and 28 M4.S.2; 44955 cells, 3121 hold buffers (6984), LVT 6248 (32349), power 289.28 mW (290.20); flat timing fails only on the same scan paths; check-budgets fails, 6 mt inputs up to 684.9 ps at SS against 680"
064,2026-12-27,40f29a7,acl_top,cts,-,-,-,-,-,-,"trial A on run 063's placed database, stopped at the built tree: each subtree counted with its own buffers' delay ends within 8 ps of the target, but the search region and the lookup inputs' launch leaf come 32 ps later on the mean of SS and FF against the slice budgets; not taken"
064,2026-12-27,c5bb305,acl_top,cts,-,-,-,-,-,-,"trial C on run 063's placed database, stopped at the built tree: result leaves padded last to the key registers less 10 ps, result registers -38.6 to -30.6 ps from the mean at SS and +17.2 to +21.7 ps at FF on placement estimates (run 063: -11.3 to +3.8 and +31.6 to +39.0; routed +42.2 to +50.4 at FF)"
065,2026-12-27,c5bb305,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"release run 1.1: SIGNOFF PASS (28 passed), 14805 cells, 263 hold buffers (run 060: 2776), LVT 2147 (11517), power 55.24 mW (55.30), IR 0.27%/0.23%"
065,2026-12-27,c5bb305,acl_top,route,9.2,0.0,5.3,0,0,-,"release run 1.1: result leaves padded to the key registers less 10 ps; hold buffers after the tree 2085 func, 606 shift, 7 mbist; 160 at global route; detailed route 0 violations"
065,2026-12-27,c5bb305,acl_top,final,5.0,0.0,3.2,0,7973,6806.5,"release run 1.1: SIGNOFF OPEN (28 passed, open only on the drc tool row, 7945 M4.W.3 and 28 M4.S.2 all inside the bitmap macro outlines), port skew 29.9 ps at SS and 31.8 ps at FF, 44912 cells, 3082 hold buffers (6984), LVT 6247 (32349), power 289.26 mW (290.20); flat timing passes in every mode (hold +3.1 ps at SS in shift, +3.8 ps at FF); check-budgets passes, mt inputs 668.0 ps"
066,2026-12-28,0e36318,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"working run of the reset repairs: slice RTL unchanged, same database as run 065 (14805 cells, LVT 2147); SIGNOFF PASS (29 passed) with the bench of 0e36318"
066,2026-12-28,0965c19,acl_top,cts,-,-,-,-,-,-,"working run, stopped in the tree stage's repair: the result flops on the spine's east reset flop, -170.1 ps into res_index[9] at the built tree and -34.5 ps after repair"
066,2026-12-28,be539e1,acl_top,cts,-,-,-,-,-,-,"working run, stopped at the built tree: the result stage's own reset flop merged by Yosys into u_control.control_rst_n, -123.1 ps into res_index[2]"
066,2026-12-28,a83549b,acl_top,cts,-,-,-,-,-,-,"working run, stopped at the built tree: result reset flop kept but placed 550 um west, -114.5 ps into res_index[4]"
066,2026-12-28,0e36318,acl_top,cts,-135.9,-,-150.4,-,-,-,"working run, stopped in the tree stage's repair at the end of the session: built tree on placement parasitics at SS, result flops +255.8 ps, worst word_enable_t9[1] -135.9 ps before repair; 41050 cells; chains 579 to 580"
067,2026-12-28,d55f868,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"release run 1.2: SIGNOFF PASS (28 passed), 14805 cells as in run 065, power 55.29 mW with the bench of the repairs, slice views 95 min"
067,2026-12-28,d55f868,acl_top,vt,5.1,-,-4.1,0,0,6806.7,"release run 1.2, stopped in the vt stage when the session ended: -135.9 ps at the built tree, 462 shift hold buffers at the tree, -10.7 ps after global route repair, 0 detailed route violations, 357 hold buffers and a full reroute in eco_hold, 84 VT swaps; figures from the extraction at the start of vt (func, setup SS, hold FF); superseded by the sequencer mend of 1be6f2e"
068,2026-12-28,1be6f2e,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"release run of the acknowledge mend, slice stages kept from run 067 by their content stamps; SIGNOFF FAIL on gatesim boundary (seed 3 and ones): the bench measured 30.0 ns from an IRQ_STATUS bit already set when its window opened, mended in the bench at 55109df; 27 checks passed"
068,2026-12-28,1be6f2e,acl_top,route,-23.5,-106.7,-,0,0,6828.5,"release run, first session: -99.5 ps at the built tree, -17.2 ps after the tree stage's repair, 692 shift hold buffers, -56.5 ps at global route and -23.5 ps after its repair, 0 overflow, 0 detailed route violations, 45325 cells; eco_hold under way (317 func hold buffers) when the session ended"
069,2026-12-29,944c06c,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"release run from an empty build folder on a new machine: SIGNOFF PASS (28 passed), 14805 cells, 263 hold buffers, LVT 2147, power 55.13 mW, slice views 53 min"
069,2026-12-29,944c06c,acl_top,final,4.1,0.0,2.5,0,7891,6852.1,"release run: the top repeats run 068 to the routed database; hold ECO 317 buffers and a full reroute in 47 min, +2.5 ps extracted; SIGNOFF OPEN on the drc tool row alone (7871 M4.W.3, 20 M4.S.2, all inside the bitmap macro outlines), port skew 41.6 ps at SS; flat timing passes in every mode; 45642 cells, 3823 hold buffers; scan check FAILED: the parallel checks synthesized the top again, two at once"
070,2026-12-29,a25150f,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"make signoff of the synthesis stamp mend in a copy of run 069's layout stages: synthesis once a level, same netlists, every layout stage kept; SIGNOFF PASS"
070,2026-12-29,a25150f,acl_top,final,-,-,-,-,-,6852.1,"top sign-off stopped by the out-of-memory killer beside run 069's; scan check FAILED: the capture pattern named u_spine.reset_west_n, which synthesis merges into u_control.control_rst_n"
071,2026-12-29,04f7967,acl_top,final,-,-,-,-,-,6852.1,"make signoff in run 069's build folder: synthesis once a level under the new stamp, same netlists, every layout stage kept; scan capture FAILED on 6 of 5767 flops: the pattern left the result stage's own reset flop random, which cleared res_valid and res_tag; stopped in the sign-offs"
072,2026-12-29,9e899e4,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"make signoff in run 069's build folder, every stage kept: SIGNOFF PASS (28 passed); scan shift and capture of the routed netlists pass"
072,2026-12-29,9e899e4,acl_top,final,4.1,0.0,2.5,0,7891,6852.1,"SIGNOFF FAIL (27 passed): levels found no slice report, since the top's sign-off started three seconds after the slice's, which empties its folder; drc open on its tool row (7871 M4.W.3, 20 M4.S.2); stopped in flat timing"
073,2026-12-29,ae47b35,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"release run 1.2 in run 069's build folder, every stage kept: SIGNOFF PASS (28 passed), 14805 cells, 263 hold buffers, LVT 2147, power 55.13 mW, IR 0.27%/0.23%"
073,2026-12-29,ae47b35,acl_top,final,4.1,0.0,2.5,0,7891,6852.1,"release run 1.2: SIGNOFF OPEN (28 passed, open only on the drc tool row, 7871 M4.W.3 and 20 M4.S.2 all inside the bitmap macro outlines), port skew 41.6 ps at SS and 22.8 ps at FF, 45642 cells, 3823 hold buffers, LVT 6170, SLVT 2.6%, power 289.48 mW; flat timing passes in every mode (setup +5.0 ps, hold +2.5 ps at FF); budgets, scan, targets and four-state pass; every step passed in 1 h 0 min"
074,2026-12-29,be7df05,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"release run 1.3 (APB launch repair; slice RTL unchanged, its stages built in the same empty folder just before by make slice-views, 56 min, and kept by the stamps): SIGNOFF PASS (27 passed; lock not applicable in that checkout, passed alone), 14805 cells, power 55.13 mW"
074,2026-12-29,be7df05,acl_top,final,5.1,0.0,-5.7,0,7891,6802.2,"release run 1.3 from synthesis: SIGNOFF FAIL on slack (hold at FF -5.7 ps on three slice inputs, after the hold ECO read +6.0 ps on global-route parasitics of its 446 changed nets) and OPEN on the drc tool row (7871 M4.W.3, 20 M4.S.2); port skew 31.8/26.7 ps, 44865 cells, LVT 5846, SLVT 2.1%, power 289.46 mW; flat timing passes in every mode (setup +5.0, hold +3.4 SS, +3.8 FF); check-budgets fails on u_slice2/scan_in[7] (36.8 ps against 50 in shift at FF); reset race, four-state, scan and targets pass; 4 h 44 min"
075,2027-01-01,66eb0ec,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"release run from an empty folder (slice views built first by make slice-views, kept by the stamps): SIGNOFF PASS (28 passed), 14805 cells, power 55.13 mW, the figures of run 074"
075,2027-01-01,66eb0ec,acl_top,final,5.0,0.0,5.1,0,7891,6804.2,"release run from synthesis with the new hold_routed stage (one round: 27 cells on 54 nets, routed alone; extracted hold +5.1 ps in every mode): SIGNOFF FAIL only because the acl_top:slack pending row had nothing left under it, OPEN on the drc tool row (7871 M4.W.3, 20 M4.S.2); 44892 cells, LVT 5837, SLVT 2.1%, power 289.47 mW, port skew 31.8/26.7 ps; flat timing passes (setup +5.0, hold +9.1 SS, +3.8 FF); check-budgets passes (scan_in earliest 60.3 ps against 50); 5 h 32 min"
076,2027-01-01,2209455,acl_slice,final,5.0,0.0,3.8,0,0,2329.4,"release run 1.4 in run 075's build folder, every stage kept: SIGNOFF PASS (28 passed), 14805 cells, power 55.13 mW, IR 0.27%/0.23%"
076,2027-01-01,2209455,acl_top,final,5.0,0.0,5.1,0,7891,6804.2,"release run 1.4 in run 075's build folder, every stage kept: SIGNOFF OPEN (28 passed, open only on the drc tool row, 7871 M4.W.3 and 20 M4.S.2), hold +5.1 ps at FF and +9.1 ps at SS, port skew 31.8/26.7 ps, 44892 cells, LVT 5837, SLVT 2.1%, power 289.47 mW; flat timing passes in every mode (setup +5.0, hold +9.1 SS, +3.8 FF); budgets, reset race, scan, targets and four-state pass; every step passed in 49 min"
