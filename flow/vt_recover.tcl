# Stage vt: LVT cells back to RVT, and SLVT cells to LVT, where every path keeps its margins
source flow/open.tcl
source flow/corners.tcl
source flow/report.tcl
source flow/settings/cts.tcl
source flow/settings/vt.tcl

# Run as a stage, the script finds the swaps in func and then runs itself with CHECK_MODE set to
# check them in each other mode, in a session of its own, since a session holds one mode. A check
# that takes swaps back has the other modes checked again.
set search [expr {![info exists ::env(CHECK_MODE)]}]
set mode [expr {$search ? "func" : $::env(CHECK_MODE)}]
set stage vt_$mode
file mkdir $out/logs

# The swaps keep every wire, so the parasitics of the ECO's database serve every session. They
# are extracted in a session of their own, because extraction drops the router's patches from
# the database in memory, and this database is written.
if {$search} {
  set ::env(DATABASE) $out/eco.odb
  set ::env(SPEF) $out/vt.spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
    > $out/logs/vt_extract.log 2>@ stderr
}
open_corners $out/eco.odb $mode $vt_corners 1
foreach corner $vt_corners {
  read_spef -corner $corner $out/vt.spef
}
read_mode_constraints $mode 1
set block [ord::get_db_block]
set db [ord::get_db]

report_stage ${stage}_before
append_figures ${stage}_before TT

# Pins within the margin of their slew or capacitance limit, as {kind pin} and slack, with the
# margin itself, from the report that lists the tightest pins first
proc tight_pins {} {
  global vt_slew_margin_pct vt_check_count
  tee -quiet -variable ::vt_checks [list report_check_types -max_slew -max_capacitance \
    -max_count $vt_check_count -no_line_splits]
  set found [dict create]
  set kind ""
  foreach line [split $::vt_checks "\n"] {
    regexp {^max (slew|capacitance)\s*$} $line -> kind
    if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+(\S+) \((?:MET|VIOLATED)\)} $line -> pin limit slack]} {
      continue
    }
    set margin [expr {$limit * $vt_slew_margin_pct / 100.0}]
    if {$slack < $margin} {
      dict set found [list $kind $pin] [list $slack $margin]
    }
  }
  if {[dict size $found] >= $vt_check_count} {
    error "vt: $vt_check_count pins or more lie within the slew margin; raise vt_check_count"
  }
  return $found
}

# endpoints under a margin, with their slack, by corner and side
proc endpoints_under {} {
  global vt_corners vt_setup_margin_ps vt_hold_margin_ps vt_path_count
  set found [dict create]
  foreach corner $vt_corners {
    foreach {side margin} [list max $vt_setup_margin_ps min $vt_hold_margin_ps] {
      dict set found $corner $side [dict create]
      foreach path [find_timing_paths -scenes $corner -path_delay $side -slack_max $margin \
                      -group_path_count $vt_path_count -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $found $corner $side $endpoint]
            || $slack < [dict get $found $corner $side $endpoint]} {
          dict set found $corner $side $endpoint $slack
        }
      }
    }
  }
  return $found
}

# Cells on a clock network, and cells a few levels before a side input of one, such as the select
# of a clock mux. OpenSTA carries the edges at such an input through the case analysis that holds
# it, and in shift a swap before the select of the APB clock mux moved that clock by 0.01 ps.
proc clock_cells {} {
  global block vt_fanin_levels
  set found [dict create]
  set sides [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set pins [get_pins -of_objects [sta::find_instance $name]]
    set clock 0
    foreach pin $pins {
      if {[sta::is_clock $pin]} {
        set clock 1
      }
    }
    if {!$clock} {
      continue
    }
    dict set found $name 1
    foreach pin $pins {
      if {[sta::is_clock $pin] || [get_property $pin direction] ne "input"} {
        continue
      }
      set edges [[lindex [$pin vertices] 0] out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "combinational" && [sta::is_clock [$edge to_pin]]} {
          dict set sides [get_full_name $pin] $pin
        }
      }
      $edges finish
    }
  }
  if {[dict size $sides]} {
    foreach inst [get_fanin -to [dict values $sides] -flat -only_cells -levels $vt_fanin_levels \
                    -trace_arcs all] {
      dict set found [get_full_name $inst] 1
    }
  }
  return $found
}

# worst setup slack through a cell at any corner
proc cell_slack {name} {
  set worst 1e30
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc swap {name new} {
  global swapped
  set old [get_property [sta::find_instance $name] ref_name]
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$new] 0]
  dict set swapped $name [list $old $new]
}

proc revert {name} {
  global swapped barred
  set old [lindex [dict get $swapped $name] 0]
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$old] 0]
  dict unset swapped $name
  dict set barred $name 1
}

# Swapped cells of a path, slowest first with their delay on it, and the other swapped cells on
# its nets, which load them
proc path_cells {path} {
  global swapped
  set delays {}
  set nets [dict create]
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[$pin is_top_level_port]} {
      set previous ""
      continue
    }
    set inst [get_full_name [$pin instance]]
    if {$inst eq $previous && [dict exists $swapped $inst]} {
      lappend delays [list $inst [expr {$arrival - $previous_arrival}]]
    }
    set previous $inst
    set previous_arrival $arrival
    set net [get_nets -of_objects $pin]
    dict set nets [get_full_name $net] $net
  }
  set on_path [lsort -real -decreasing -index 1 [lsort -index 0 $delays]]
  set side {}
  foreach name [lsort [dict keys $nets]] {
    foreach pin [get_pins -of_objects [dict get $nets $name]] {
      set inst [get_full_name [$pin instance]]
      if {[dict exists $swapped $inst] && [lsearch -index 0 $on_path $inst] < 0} {
        lappend side $inst
      }
    }
  }
  return [list $on_path [lsort -unique $side]]
}

# Swapped cells that drive a pin's net, or else that drive the inputs of its driver
proc net_drivers {pin_name} {
  global swapped
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    set net [get_nets -of_objects [get_ports $pin_name]]
  } else {
    set net [get_nets -of_objects $pin]
  }
  set drivers {}
  foreach load [get_pins -of_objects $net] {
    if {[get_property $load direction] eq "output"} {
      lappend drivers [get_full_name [$load instance]]
    }
  }
  set found {}
  foreach name $drivers {
    if {[dict exists $swapped $name]} {
      lappend found $name
    }
  }
  if {![llength $found]} {
    foreach name $drivers {
      foreach input [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"] {
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input]] {
          set inst [get_full_name [$driver instance]]
          if {[get_property $driver direction] eq "output" && [dict exists $swapped $inst]} {
            lappend found $inst
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# swapped cells a few levels before a pin
proc fanin_cells {name} {
  global swapped vt_fanin_levels
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [get_ports $name]
  }
  set found {}
  foreach inst [get_fanin -to $pin -flat -only_cells -levels $vt_fanin_levels] {
    if {[dict exists $swapped [get_full_name $inst]]} {
      lappend found [get_full_name $inst]
    }
  }
  return [lsort $found]
}

# Misses against the margins, or against an endpoint's or pin's own figure before the stage where
# that was lower, as {kind pin shortfall on_path side}. Such a figure may drop by 0.01 ps, so
# that a path that did not change is never a miss.
proc timing_misses {} {
  global vt_corners vt_setup_margin_ps vt_hold_margin_ps vt_path_count floors
  set found {}
  foreach corner $vt_corners {
    foreach {side margin} [list max $vt_setup_margin_ps min $vt_hold_margin_ps] {
      if {[sta::worst_slack -scene $corner -$side] >= $margin} {
        continue
      }
      foreach path [find_timing_paths -scenes $corner -path_delay $side -slack_max $margin \
                      -group_path_count $vt_path_count -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set floor $margin
        if {[dict exists $floors $corner $side $pin]} {
          set floor [expr {min($floor, [dict get $floors $corner $side $pin] - 0.01)}]
        }
        set slack [get_property $path slack]
        if {$slack < $floor} {
          lappend found [list $side $pin [expr {$floor - $slack}] {*}[path_cells $path]]
        }
      }
    }
  }
  return $found
}

proc electrical_misses {} {
  global tight_before
  set found {}
  dict for {key figures} [tight_pins] {
    lassign $figures slack floor
    if {[dict exists $tight_before $key]} {
      set floor [expr {min($floor, [lindex [dict get $tight_before $key] 0] - 0.01)}]
    }
    if {$slack < $floor} {
      lassign $key kind pin
      lappend found [list $kind $pin [expr {$floor - $slack}] {} [net_drivers $pin]]
    }
  }
  return $found
}

# Takes back swaps for each miss, and returns the cells taken back. A setup path gives back its
# slowest swapped cells until their estimated gain covers its shortfall, a hold path the swapped
# cells that load its nets, and a pin over its limit the swapped cells that drive it. A miss that
# names none of these gives back the swapped cells a few levels before it.
proc take_back_paths {found} {
  global swapped vt_delay_share mode
  set gains [dict create]
  foreach miss $found {
    lassign $miss kind pin shortfall on_path side
    if {![llength $on_path] && ![llength $side]} {
      set side [fanin_cells $pin]
      puts [format "vt: %s %s miss of %.2f at %s names no swapped cell, %d in its fan-in" \
        $mode $kind $shortfall $pin [llength $side]]
    }
    set gain 0.0
    foreach cell $on_path {
      lassign $cell name delay
      if {[dict exists $gains $name]} {
        set gain [expr {$gain + [dict get $gains $name]}]
      }
    }
    if {$kind eq "max"} {
      foreach cell $on_path {
        lassign $cell name delay
        if {$gain >= $shortfall} {
          break
        }
        if {[dict exists $swapped $name]} {
          revert $name
          dict set gains $name [expr {$delay * $vt_delay_share}]
          set gain [expr {$gain + $delay * $vt_delay_share}]
        }
      }
    }
    if {$kind ne "max" || ![llength $on_path]} {
      foreach name $side {
        if {[dict exists $swapped $name]} {
          revert $name
          dict set gains $name 0.0
        }
      }
    }
  }
  return [dict keys $gains]
}

# delay through a cell on its latest input, at any corner
proc cell_delay {name} {
  set input 0.0
  set output 0.0
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if {![string is double -strict $arrival]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        set output [expr {max($output, $arrival)}]
      } else {
        set input [expr {max($input, $arrival)}]
      }
    }
  }
  return [expr {max(0.0, $output - $input)}]
}

# Takes back cells of a batch whose setup slack fell under the margin, or under their own figure
# before the batch where that was lower, and returns them. Cells of one slack share their worst
# path, which gives back its slowest cells until their estimated gain covers its shortfall.
proc take_back_late {batch} {
  global swapped vt_setup_margin_ps vt_delay_share
  set paths [dict create]
  dict for {name before} $batch {
    if {![dict exists $swapped $name]} {
      continue
    }
    set slack [cell_slack $name]
    set floor [expr {min($vt_setup_margin_ps, $before - 0.01)}]
    if {$slack < $floor} {
      dict lappend paths [format %.4f $slack] [list $name [cell_delay $name] $floor]
    }
  }
  set late {}
  dict for {slack cells} $paths {
    set shortfall [expr {[tcl::mathfunc::max {*}[lmap cell $cells {lindex $cell 2}]] - $slack}]
    set gain 0.0
    foreach cell [lsort -real -decreasing -index 1 [lsort -index 0 $cells]] {
      if {$gain >= $shortfall} {
        break
      }
      lappend late [lindex $cell 0]
      set gain [expr {$gain + [lindex $cell 1] * $vt_delay_share}]
    }
  }
  foreach name $late {
    revert $name
  }
  return $late
}

# Takes swaps back until nothing misses, from a batch of cells with their setup slack before it.
# The first passes take back the cells that each miss names. After them, the late cells go back
# by their worst paths, since at the top a wide cone gave back a few cells a pass for 50 passes.
# Where no swapped cell can be named, a batch of the search goes back whole, and a check stops.
proc repair {batch} {
  global swapped vt_revert_passes vt_path_passes mode search
  for {set pass 1} {1} {incr pass} {
    set found [timing_misses]
    if {![llength $found]} {
      set found [electrical_misses]
    }
    if {![llength $found]} {
      return
    }
    if {$pass > $vt_revert_passes} {
      error "vt: $mode still misses on [llength $found] paths or pins after $vt_revert_passes passes"
    }
    set back {}
    if {$pass > $vt_path_passes && [lsearch -index 0 $found max] >= 0} {
      set back [take_back_late $batch]
    }
    if {![llength $back]} {
      set back [take_back_paths $found]
    }
    if {![llength $back] && !$search} {
      error "vt: $mode misses on [llength $found] paths or pins that no swap touches"
    }
    if {![llength $back]} {
      foreach name [dict keys $batch] {
        if {[dict exists $swapped $name]} {
          revert $name
          lappend back $name
        }
      }
      puts "vt: $mode misses on [llength $found] paths or pins with no swapped cell named"
    }
    puts "vt: $mode pass $pass, [llength $found] misses, [llength $back] cells back"
  }
}

proc read_swaps {} {
  global out
  set handle [open $out/reports/vt_swaps.txt r]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $lines ""]
}

proc worst_figures {} {
  set text ""
  dict for {corner figures} [corner_slacks] {
    append text [format " %s %.1f/%.1f" $corner [dict get $figures setup] [dict get $figures hold]]
  }
  return $text
}

proc worst_slacks {} {
  return [format "%.1f/%.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set clock_cells [clock_cells]
set floors [endpoints_under]
set tight_before [tight_pins]
set swapped [dict create]
set barred [dict create]
puts "vt: $mode before, setup/hold ps:[worst_figures]"
puts "vt: $mode has [dict size $tight_before] pins within the slew and capacitance margins"
puts "vt: $mode has [dict size $clock_cells] cells on or before a clock network"

if {$search} {
  # cells before a budgeted block input
  set block_inputs {}
  foreach master $vt_fixed_block_inputs {
    foreach cell [get_cells -quiet -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![sta::is_clock $pin]} {
          lappend block_inputs $pin
        }
      }
    }
  }
  set fixed [dict create]
  if {[llength $block_inputs]} {
    foreach inst [get_fanin -to $block_inputs -flat -only_cells] {
      dict set fixed [get_full_name $inst] 1
    }
  }
  puts "vt: [dict size $fixed] cells before [llength $block_inputs] block inputs keep their threshold voltage"

  # Cells that may move: not on or before a clock network, not before a block input, not kept
  # from change, and with a twin of the same size in both the layout and the timing views
  set movable {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_([A-Z]+)$} [$master getName] -> cell vt] || ![dict exists $vt_moves $vt]
        || [$inst isDoNotTouch]} {
      continue
    }
    set target ${cell}_[dict get $vt_moves $vt]
    set twin [$db findMaster $target]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]
        || [$twin getHeight] != [$master getHeight] || ![llength [get_lib_cells -quiet */$target]]} {
      continue
    }
    if {[dict exists $clock_cells [$inst getName]] || [dict exists $fixed [$inst getName]]} {
      continue
    }
    lappend movable [list [$inst getName] $target]
  }
  puts "vt: [llength $movable] cells may move"

  # batches from the largest slack down
  foreach level $vt_slack_levels_ps {
    set candidates {}
    foreach entry $movable {
      lassign $entry name target
      if {[dict exists $swapped $name] || [dict exists $barred $name]} {
        continue
      }
      set slack [cell_slack $name]
      if {$slack >= $level} {
        lappend candidates [list $name $target $slack]
      }
    }
    set batch [dict create]
    foreach entry [lsort -real -decreasing -index 2 [lsort -index 0 $candidates]] {
      lassign $entry name target slack
      swap $name $target
      dict set batch $name $slack
    }
    set barred_before [dict size $barred]
    repair $batch
    puts [format "vt: level %s ps, %d swapped, %d back, %d kept in all, worst setup/hold %s ps" \
      $level [dict size $batch] [expr {[dict size $barred] - $barred_before}] [dict size $swapped] \
      [worst_slacks]]
  }
} else {
  set batch [dict create]
  set swaps [read_swaps]
  foreach line $swaps {
    lassign [split $line " "] name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      error "vt: $name is not a $old in the ECO's database"
    }
    dict set batch $name [cell_slack $name]
  }
  foreach line $swaps {
    lassign [split $line " "] name old new
    swap $name $new
  }

  # A clock network can differ between modes.
  foreach name [lsort [dict keys $swapped]] {
    if {[dict exists $clock_cells $name]} {
      puts "vt: $name lies on or before a clock network in $mode and goes back"
      revert $name
    }
  }
  repair $batch
}
puts "vt: $mode after, setup/hold ps:[worst_figures]"

# Each swap keeps the cell's name up to its suffix, its size and every wire.
set handle [open $out/reports/vt_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
  lassign [dict get $swapped $name] old new
  set inst [$block findInst $name]
  set master [$inst getMaster]
  regsub {_[A-Z]+$} $old {} old_cell
  regsub {_[A-Z]+$} $new {} new_cell
  set width [[$db findMaster $old] getWidth]
  if {[$master getName] ne $new || $old_cell ne $new_cell || [$master getWidth] != $width} {
    error "vt: $name from $old to [$master getName] is not a threshold-voltage swap"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] eq "NULL"} {
      error "vt: net [$net getName] of $name lost its wires"
    }
  }
  puts $handle "$name $old $new"
}
close $handle
puts "vt: $mode keeps [dict size $swapped] swaps, [dict size $barred] taken back"
write_db $out/vt.odb

report_stage $stage
append_figures $stage TT

# The other modes, each checked in a session of its own until none takes a swap back
if {$search} {
  set queue [lsearch -all -inline -not $vt_modes func]
  set last func
  while {[llength $queue]} {
    set check [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set count [llength [read_swaps]]
    set ::env(CHECK_MODE) $check
    exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/vt_recover.tcl \
      > $out/logs/vt_$check.log 2>@ stderr
    set last $check
    if {[llength [read_swaps]] < $count} {
      foreach other $vt_modes {
        if {$other ne $check && $other ni $queue} {
          lappend queue $other
        }
      }
    }
  }

  # summary: swaps, threshold-voltage mix, and worst slack by mode and corner before and after
  proc read_metrics {stage} {
    set handle [open $::out/reports/$stage.metrics r]
    set figures [dict create]
    foreach line [split [read $handle] "\n"] {
      if {[llength $line] == 2} {
        dict set figures {*}$line
      }
    }
    close $handle
    return $figures
  }
  set moves [dict create]
  foreach line [read_swaps] {
    lassign [split $line " "] name old new
    dict incr moves "[regsub {.*_} $old {}] [regsub {.*_} $new {}]"
  }
  set handle [open $out/reports/vt.metrics w]
  puts $handle "swaps [llength [read_swaps]]"
  dict for {move count} $moves {
    puts $handle "swaps_[string tolower [join $move _to_]] $count"
  }
  set before [read_metrics vt_func_before]
  set after [read_metrics vt_$last]
  foreach name {rvt_cells lvt_cells slvt_cells slvt_pct} {
    puts $handle "${name}_before [dict get $before $name]"
    puts $handle "$name [dict get $after $name]"
  }
  puts "vt: mode   corner  setup before  after   hold before  after"
  foreach check $vt_modes {
    set before [read_metrics vt_${check}_before]
    set after [read_metrics vt_$check]
    foreach corner $vt_corners {
      set row {}
      foreach side {setup hold} {
        set name ${side}_${corner}_ps
        puts $handle "${side}_${check}_${corner}_before_ps [dict get $before $name]"
        puts $handle "${side}_${check}_${corner}_ps [dict get $after $name]"
        lappend row [dict get $before $name] [dict get $after $name]
      }
      puts [format "vt: %-6s %-6s %12s %6s %12s %6s" $check $corner {*}$row]
    }
  }
  close $handle
}
