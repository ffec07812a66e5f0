# Stage eco_hold: hold and slew repair on the routed database with extracted parasitics, in one
# mode a session (MODE, with INPUT and OUTPUT naming the databases). Buffers go in only where the
# mode's worst hold at SS or FF is under a trigger or a pin is over its slew or capacitance
# limit. The first session (FIRST=1) extracts the routed database. The level is routed again
# once, in the last session (ROUTE=1), if any session of the stage added cells.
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
file mkdir $out/logs

# Nets that earlier sessions of the stage changed, whose wires wait for the last session's
# route, one name a line, and the routed database's parasitics
set touched_file $out/reports/eco_hold_touched.txt
set routed_spef $out/eco_hold_routed.spef

# Parasitics of a database file, extracted in a session of its own, so that the database in
# this session keeps the router's patches.
proc extract_and_read {database spef} {
  global out
  set ::env(DATABASE) $database
  set ::env(SPEF) $spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
    > $out/logs/[file rootname [file tail $spef]].log 2>@ stderr
  read_parasitics $spef
}

proc read_parasitics {spef} {
  global corners mode
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_mode_constraints $mode 1
  block_hold_margin
}

proc touched_nets {} {
  global touched_file
  if {![file exists $touched_file]} {
    return {}
  }
  set handle [open $touched_file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $names {}]
}

# Parasitics while earlier sessions' changes wait for their route: the nets that they changed
# take the estimate from their global routes, and every other net its extracted parasitics,
# from a copy of the routed database's file without the changed nets.
proc read_waiting_parasitics {spef} {
  global routed_spef touched_file
  estimate_parasitics -global_routing
  exec awk -v touched=$touched_file {
    BEGIN { while ((getline name < touched) > 0) { drop[name] = 1 } }
    /^\*NAME_MAP/ { mapping = 1 }
    /^\*PORTS/ || /^\*D_NET/ { mapping = 0 }
    mapping && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in drop) { skip_index[$1] = 1 } }
    /^\*D_NET / { skipping = ($2 in skip_index) }
    !skipping { print }
    /^\*END/ { skipping = 0 }
  } $routed_spef > $spef
  read_parasitics $spef
}

# Flat timing read a hold path launched inside a slice up to 17 ps shorter than the top did
# through the slice's timing view (run 048), so the blocks' arcs are taken earlier here. Their
# input hold checks need no such allowance, since the views raise them to the earliest arrival
# of the budgets, some 65 ps above the checks of the model alone at FF.
proc block_hold_margin {} {
  global blocks level eco_block_early_derate
  foreach block $blocks($level) {
    set_timing_derate -early -cell_delay $eco_block_early_derate [get_lib_cells */$block]
  }
}

# Pins over their slew or capacitance limit at any corner. At FF the cells' input pins load a
# net up to 1.6 times as much as at SS, and one 44-load net of the top's search region read
# 331 ps at FF against 320 ps once extracted (run 058), where global-route parasitics had kept
# it inside the route stage's margin.
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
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

# A session reading the final layout in one more mode (REPORT=1) gives its figures alone.
if {[info exists ::env(REPORT)]} {
  read_parasitics $out/eco_hold_after.spef
  report_stage ${stage}_after
  append_figures ${stage}_after TT
  puts [format "eco_hold: %s worst hold %.1f ps at SS and FF on the final layout" $mode [worst_hold]]
  exit
}

if {$::env(FIRST)} {
  file delete -force $touched_file
  extract_and_read $out/$::env(INPUT).odb $routed_spef
} elseif {[llength [touched_nets]]} {
  read_waiting_parasitics $out/${stage}_before.spef
} else {
  read_parasitics $routed_spef
}
report_stage ${stage}_before
append_figures ${stage}_before TT
set before [worst_hold]
puts [format "eco_hold: %s worst hold %.1f ps at SS and FF before" $mode $before]
set electrical_before [electrical_violations]
puts "eco_hold: $mode has $electrical_before slew and capacitance violations before"

set added 0
if {$before < $eco_hold_trigger_ps || $electrical_before > 0} {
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
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set count_before [llength [$block getInsts]]

  # Only the new buffers and the cells that repair resized move: every other cell is locked while
  # they are legalized, so that no flop moves away from its clock buffer. A flop that repair took
  # from SDFHx1 to SDFHx2 overlapped a tap cell while locked (trial 061).
  # Routing the level again moves wires, so nets within the margin of their limit are buffered
  # whenever the level is routed again. In run 059 the func pass had no pin over its limit
  # before its new route and 8 pins on two nets over it at FF afterwards, which cost the shift
  # pass a second route of the whole level.
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
  repair_timing -hold -hold_margin $eco_hold_margin_ps
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # nets whose pins changed or whose cells moved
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
  set added [expr {[llength [$block getInsts]] - $count_before}]
  global_route -end_incremental
  set handle [open $touched_file a]
  foreach net $touched {
    puts $handle [$net getName]
  }
  close $handle
  puts "eco_hold: $mode added $added cells and changed [llength $touched] nets"
}

# Every signal net is routed again along the new guides, once for the stage. Routing only the
# touched nets left the old wires of the others, and on the top the router then stopped on
# untouched scan-enable pins with DRT-1231 (a pin without an access point, which pin_access alone
# finds) and, after three attempts that took those nets' wires, still left 242 violations (run
# 054). One route for all three modes saves one or two routes of the level, 47 minutes each at
# the top in run 060.
set routed 0
if {$::env(ROUTE) && [llength [touched_nets]]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_hold: [llength [lsort -unique [touched_nets]]] nets changed in the stage, every net routed again"

  # A violation that the router leaves loses the wires of its nets, which are routed once more.
  set_thread_count $detailed_route_threads($level)
  file delete -force $out/reports/eco_hold_drc.rpt
  detailed_route -output_drc $out/reports/eco_hold_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
  set violations ""
  if {[file exists $out/reports/eco_hold_drc.rpt]} {
    set handle [open $out/reports/eco_hold_drc.rpt]
    set violations [read $handle]
    close $handle
  }
  set left [regexp -all -line {^\s*violation type:} $violations]
  if {$left} {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $violations] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
    puts "eco_hold: $left violations left, [llength $nets] of their nets routed again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $out/reports/eco_hold_drc.rpt -droute_end_iter $detailed_route_iterations -verbose 1
    set left 0
    if {[file exists $out/reports/eco_hold_drc.rpt]} {
      set handle [open $out/reports/eco_hold_drc.rpt]
      set left [regexp -all -line {^\s*violation type:} [read $handle]]
      close $handle
    }
  }
  puts "eco_hold: $left routing violations left"
  set_thread_count $::env(THREADS)
  set routed 1
}
write_db $out/$::env(OUTPUT).odb

# Once routed, the layout is extracted and timed in this mode, and in a session of its own in
# each other mode.
if {$routed} {
  extract_and_read $out/$::env(OUTPUT).odb $out/eco_hold_after.spef
  foreach other $repair_modes {
    if {$other ne $mode} {
      exec env MODE=$other INPUT=$::env(OUTPUT) REPORT=1 FIRST=0 ROUTE=0 \
        openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/eco_hold.tcl \
        > $out/logs/eco_hold_${other}_after.log 2>@ stderr
    }
  }
}
set after [worst_hold]
set parasitics [expr {$routed || ![llength [touched_nets]] ? "extracted" : "waiting"}]
puts [format "eco_hold: %s worst hold %.1f ps at SS and FF after, %d cells added, %s parasitics" \
  $mode $after $added $parasitics]
puts "eco_hold: $mode has [electrical_violations] slew and capacitance violations after"
report_stage $stage
set handle [open $out/reports/$stage.metrics a]
puts $handle "hold_buffers $added"
puts $handle "parasitics $parasitics"
close $handle
append_figures $stage TT
