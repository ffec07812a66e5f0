# Stage eco_hold: hold repair on the routed database with extracted parasitics, in one mode a
# session (MODE, with INPUT and OUTPUT naming the databases). Hold buffers go in only where the
# mode misses its margin at SS or FF, and only the nets that they touched are routed again.
source flow/open.tcl
source flow/corners.tcl
source flow/report.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl

set mode $::env(MODE)
set stage eco_hold_$mode
set corners [concat $repair_corners TT]
open_corners $out/$::env(INPUT).odb $mode $corners 1
set block [ord::get_db_block]

proc extract_and_read {name} {
  global out platform_dir corners mode
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/$name.spef
  foreach corner $corners {
    read_spef -corner $corner $out/$name.spef
  }
  read_mode_constraints $mode 1
}

proc worst_hold {} {
  global repair_corners
  set worst INF
  foreach corner $repair_corners {
    foreach path [find_timing_paths -scenes $corner -path_delay min] {
      set slack [get_property $path slack]
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

define_process_corner -ext_model_index 0 X
extract_and_read ${stage}_before
report_stage ${stage}_before
append_figures ${stage}_before TT
set before [worst_hold]
puts [format "eco_hold: %s worst hold %.1f ps at SS and FF before" $mode $before]

set added 0
if {$before < $eco_hold_margin_ps} {
  # pins of every net and place of every cell, to find what the repair touched
  set pins [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      set terms {}
      foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      dict set pins [$net getName] [lsort $terms]
    }
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  set count_before [llength [$block getInsts]]

  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin_ps
  detailed_placement
  check_placement -verbose

  # A net whose pins changed or whose cells moved loses its wires and is routed again.
  set touched {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set terms {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [$inst getName]/[[$iterm getMTerm] getName]
      if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
        set moved 1
      }
    }
    if {$moved || ![dict exists $pins $name] || [dict get $pins $name] ne [lsort $terms]} {
      lappend touched $net
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set added [expr {[llength [$block getInsts]] - $count_before}]
  puts "eco_hold: $mode added $added cells and routes [llength $touched] nets again"
  global_route -end_incremental

  set_thread_count $detailed_route_threads($level)
  detailed_route -output_drc $out/reports/${stage}_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
  set_thread_count $::env(THREADS)
  extract_and_read ${stage}_after
}

set after [worst_hold]
puts [format "eco_hold: %s worst hold %.1f ps at SS and FF after, %d cells added" $mode $after $added]
report_stage $stage
set handle [open $out/reports/$stage.metrics a]
puts $handle "hold_buffers $added"
close $handle
append_figures $stage TT
write_db $out/$::env(OUTPUT).odb
