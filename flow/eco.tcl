# Stage eco: timing repair on the routed database with extracted parasitics. Global-route
# parasitics read setup up to 30 ps better than extraction on the slice, so the last
# violations are repaired here.
source flow/open.tcl
source flow/corners.tcl
source flow/report.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl

set corners [concat $repair_corners TT]
open_corners $out/route.odb func $corners 1
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner $corners {
  read_spef -corner $corner $out/eco_before.spef
}
read_mode_constraints func 1
report_stage eco_before
append_figures eco_before TT

# every instance's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# Only threshold-voltage swaps, which keep each cell's footprint and pins, so that the routing
# stands as it is. A first version also buffered and resized and routed the touched nets
# again, and the detailed router, started on the read database, rerouted every net and broke
# the connectivity of an input net.
# The global router follows the swaps (its callbacks stop the resizer without it); its guides
# change, the wires do not.
global_route -start_incremental
repair_timing -setup -sequence vt_swap -match_cell_footprint -repair_tns 100 \
  -setup_margin $eco_setup_margin_ps
global_route -end_incremental

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    error "eco: instance $name was added or moved"
  }
}
report_stage eco
append_figures eco TT
write_db $out/eco.odb
