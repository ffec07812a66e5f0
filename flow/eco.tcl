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
open_corners $out/eco_hold.odb func $corners 1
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
aim_block_inputs

# every instance's master and place before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Only threshold-voltage swaps, which keep each cell's layout but its implant, so that the
# routing stands. The resizer needs the global router's incremental mode here (without it,
# the router's callbacks stop it), and that mode rips up the wires of every net it touches,
# so this session only finds the swaps, and eco_apply.tcl makes them on the routed database.
# A first version that also buffered and routed the touched nets again made the detailed
# router reroute every net and stop on a broken input net.
# The vt_swap move also takes a cell of another drive strength with the same footprint (an
# OR3x1 became an OR3x2), whose pins lie elsewhere. Such a cell goes back to its old master and
# is left alone in the next round.
proc cell_stem {master} {
  regsub {_(R|L|SL)$} $master {} stem
  return $stem
}
global_route -start_incremental
set db [ord::get_db]
for {set round 0} {1} {incr round} {
  repair_timing -setup -sequence vt_swap -match_cell_footprint -repair_tns 100 \
    -setup_margin $eco_setup_margin_ps
  set resized 0
  foreach inst [$block getInsts] {
    set master [lindex [dict get $before [$inst getName]] 0]
    if {[cell_stem $master] ne [cell_stem [[$inst getMaster] getName]]} {
      puts "eco: [$inst getName] back from [[$inst getMaster] getName] to $master"
      $inst swapMaster [$db findMaster $master]
      set_dont_touch [get_cells [$inst getName]]
      incr resized
    }
  }

  # The setup repair does not guard hold. A faster launch flop on a scan path missed hold at SI
  # by 4.4 ps at SS (run 063), so every swapped cell on a hold path under the floor goes back.
  set back {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -slack_max $eco_swap_hold_floor_ps \
        -group_path_count 10000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell]} {
          lappend back [[sta::sta_to_db_inst $cell] getName]
        }
      }
    }
  }
  foreach name [lsort -unique $back] {
    set inst [$block findInst $name]
    if {![dict exists $before $name]} {
      continue
    }
    set master [lindex [dict get $before $name] 0]
    if {$master ne [[$inst getMaster] getName]} {
      puts "eco: $name back from [[$inst getMaster] getName] to $master for hold"
      $inst swapMaster [$db findMaster $master]
      set_dont_touch [get_cells $name]
      incr resized
    }
  }
  if {!$resized} {
    break
  }
  if {$round == 3} {
    error "eco: the repair still resizes cells after $round rounds"
  }
}
report_stage eco
append_figures eco TT

set handle [open $out/reports/eco_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: instance $name was added"
  }
  lassign [dict get $before $name] master location orient
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    error "eco: instance $name was moved"
  }
  if {$master ne [[$inst getMaster] getName]} {
    puts $handle "$name $master [[$inst getMaster] getName]"
  }
}
close $handle
