# Hold buffers and threshold-voltage mix of one level, from its stage databases
source flow/settings/levels.tcl

set level $::env(LEVEL)
set out $::env(OUT)
set report_file $::env(RECOVERY_REPORT)
set_thread_count $::env(THREADS)

# stages in flow order, each with the repair that adds hold buffers in it
set stages {
  cts_tree       "clock tree, before repair"
  cts_func       "clock tree, func repair"
  cts_shift      "clock tree, shift repair"
  cts            "clock tree, mbist repair"
  route          "route, func repair"
  eco_hold_func  "hold ECO, func"
  eco_hold_shift "hold ECO, shift"
  eco_hold       "hold ECO, mbist"
  eco            "setup ECO, swaps only"
  vt             "threshold-voltage recovery"
  final          "fill"
}

# The threshold-voltage recovery stage came with release 1.1, so a build of release 1.0 has no
# database of it, and the report says so.
set left_out {}
foreach {stage label} $stages {
  if {![file exists $out/$stage.odb]} {
    if {$stage ne "vt"} {
      error "recovery: $out/$stage.odb is missing"
    }
    lappend left_out $stage
  }
}
set stages [dict remove $stages {*}$left_out]

read_db $out/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc table {header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  foreach line [concat [list $header] $rows] {
    set fields {}
    foreach value $line width $widths {
      if {[string is double -strict $value] || [string match *% $value]} {
        lappend fields [format %*s $width $value]
      } else {
        lappend fields [format %-*s $width $value]
      }
    }
    puts $::report [string trimright [join $fields "  "]]
  }
  puts $::report ""
}

proc share {part whole} {
  if {$whole == 0} {
    return "-"
  }
  format %.1f%% [expr {100.0 * $part / $whole}]
}

proc hold_names {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

set report [open $report_file.partial w]
puts $report "== $level"
puts $report "databases [file normalize $out]"
if {[llength $left_out]} {
  puts $report "stages without a database in this build, left out: [join $left_out {, }]"
}
puts $report ""

# Hold buffers by stage
set final_holds [dict create]
foreach name [hold_names $block] {
  dict set final_holds $name 1
}

# A session holds one database through read_db, so each stage is read into a database of its
# own and dropped again.
set previous [dict create]
set seen [dict create]
set reused {}
set rows {}
set new_total 0
set kept_total 0
foreach {stage label} $stages {
  if {$stage eq "final"} {
    set names [dict keys $final_holds]
  } else {
    set db [odb::dbDatabase_create]
    odb::read_db $db $out/$stage.odb
    set names [hold_names [[$db getChip] getBlock]]
    odb::dbDatabase_destroy $db
  }
  set current [dict create]
  set new 0
  set kept 0
  foreach name $names {
    dict set current $name 1
    if {[dict exists $previous $name]} {
      continue
    }
    incr new
    if {[dict exists $seen $name]} {
      lappend reused "$name ($stage)"
    }
    if {[dict exists $final_holds $name]} {
      incr kept
    }
    dict set seen $name 1
  }
  set removed 0
  foreach name [dict keys $previous] {
    if {![dict exists $current $name]} {
      incr removed
    }
  }
  lappend rows [list $stage $label [llength $names] $new $removed $kept [expr {$new - $kept}]]
  incr new_total $new
  incr kept_total $kept
  set previous $current
}
lappend rows [list total "" [dict size $final_holds] $new_total "" $kept_total [expr {$new_total - $kept_total}]]
puts $report "hold buffers (hold*) by stage: new ones first seen in the stage, removed ones of earlier stages gone from it"
table {stage repair "in stage" new removed "new, in final" "new, gone by final"} $rows

set odd {}
foreach name [dict keys $final_holds] {
  if {![regexp {^hold\d+$} $name]} {
    lappend odd $name
  }
}
puts $report "hold* in final.odb not named hold<N>: [llength $odd][expr {[llength $odd] ? " ([join [lrange $odd 0 5] {, }])" : ""}]"
puts $report "hold* names that came back after a stage without them: [llength $reused][expr {[llength $reused] ? " ([join [lrange $reused 0 5] {, }])" : ""}]"
puts $report ""

# Hold buffers of final.odb by master
set masters [dict create]
set hold_area 0.0
foreach name [dict keys $final_holds] {
  set master [[$block findInst $name] getMaster]
  dict incr masters [$master getName]
  set hold_area [expr {$hold_area + [area $master]}]
}
set rows {}
foreach master [lsort [dict keys $masters]] {
  set count [dict get $masters $master]
  lappend rows [list $master $count [format %.2f [expr {$count * [area [[ord::get_db] findMaster $master]]}]]]
}
lappend rows [list total [dict size $final_holds] [format %.2f $hold_area]]
puts $report "hold buffers in final.odb by master (setup repair and the ECO's swaps resize some)"
table {master buffers area_um2} $rows

# Path class of each hold buffer. Buffers and inverters are looked through on both sides.
proc passes_through {inst} {
  regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]
}

proc signal_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm is${direction}Signal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# sink pins and output ports beyond the buffer's output
proc sinks {inst} {
  set pins {}
  set ports {}
  set nets [signal_nets $inst Output]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    set net [lindex $nets $i]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[passes_through $load]} {
        foreach next [signal_nets $load Output] {
          if {$next ni $nets} {
            lappend nets $next
          }
        }
      } else {
        lappend pins $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports $bterm
      }
    }
  }
  list $pins $ports
}

# the driver before the buffer's input: {port NAME}, {pin ITERM} or {none}
proc driver {inst} {
  set visited {}
  set net [lindex [signal_nets $inst Input] 0]
  while {$net ne "" && $net ni $visited} {
    lappend visited $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        return [list port [$bterm getName]]
      }
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq ""} {
      break
    }
    if {![passes_through [$source getInst]]} {
      return [list pin $source]
    }
    set net [lindex [signal_nets [$source getInst] Input] 0]
  }
  list none
}

proc is_slice {inst} {
  expr {[[$inst getMaster] getName] in $::blocks($::level)}
}

# The first rule that holds decides: the driver side (input port, slice output), then a sink in
# a slice, then scan, then functional.
set classes {"input port" "slice output" "into slice" scan functional}
set counts [dict create]
set areas [dict create]
foreach class $classes {
  dict set counts $class 0
  dict set areas $class 0.0
}
set rules [dict create boundary 0 slice 0 scan 0 port_sink 0]
set chained 0
set boundary_buses [dict create]
foreach name [dict keys $final_holds] {
  set inst [$block findInst $name]
  lassign [driver $inst] kind source
  lassign [sinks $inst] pins ports

  set boundary ""
  if {$kind eq "port"} {
    set boundary "input port"
    dict incr boundary_buses [list $boundary [regsub {\[.*} $source {}]]
  } elseif {$kind eq "pin" && [is_slice [$source getInst]]} {
    set boundary "slice output"
    dict incr boundary_buses [list $boundary [regsub {\[.*} [[$source getMTerm] getName] {}]]
  }
  set into_slice 0
  set scan [expr {[llength $pins] > 0 && ![llength $ports]}]
  foreach pin $pins {
    if {[is_slice [$pin getInst]]} {
      set into_slice 1
    }
    if {[[$pin getMTerm] getName] ne "SI" || ![string match SDFH* [[[$pin getInst] getMaster] getName]]} {
      set scan 0
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal] && [dict exists $final_holds [[$load getInst] getName]]} {
          incr chained
          break
        }
      }
    }
  }

  if {$boundary ne ""} {
    set class $boundary
  } elseif {$into_slice} {
    set class "into slice"
  } elseif {$scan} {
    set class scan
  } else {
    set class functional
  }
  dict incr rules boundary [expr {$boundary ne ""}]
  dict incr rules slice $into_slice
  dict incr rules scan $scan
  dict incr rules port_sink [expr {[llength $ports] > 0}]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + [area [$inst getMaster]]}]
}
set rows {}
set legend {}
foreach class $classes rule {
  "driven from an input port"
  "driven from an acl_slice pin"
  "a sink is an acl_slice pin"
  "every sink is the SI pin of an SDFH flop"
  "the rest"
} {
  if {![llength $blocks($level)] && $class in {"slice output" "into slice"}} {
    continue
  }
  lappend legend [list $class $rule]
  lappend rows [list $class [dict get $counts $class] [share [dict get $counts $class] [dict size $final_holds]] \
    [format %.2f [dict get $areas $class]]]
}
lappend rows [list total [dict size $final_holds] [share [dict size $final_holds] [dict size $final_holds]] \
  [format %.2f $hold_area]]
puts $report "hold buffers in final.odb by path class, looking through buffers and inverters on both sides."
puts $report "The first class in this order that applies decides."
table {class rule} $legend
table {class buffers share area_um2} $rows
puts $report "rules met on their own: driver a port or slice pin [dict get $rules boundary], a sink in a slice\
  [dict get $rules slice], every sink SI [dict get $rules scan], a sink at an output port [dict get $rules port_sink]"
puts $report "hold buffers that drive another hold buffer: $chained"
puts $report ""

set rows {}
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $boundary_buses] {
  lappend rows [list {*}$key $count]
}
puts $report "input port and slice output classes by port or slice pin, bit indices dropped"
table {class "port or pin" buffers} $rows

# Threshold-voltage mix. Cells are counted as sign-off's placed_cells counts them: every CORE
# master with a signal pin, so fill and tap cells are left out; tie cells count. Macros and
# slices are BLOCK masters and never count.
set vts {R L SL other}
foreach vt $vts {
  set cells($vt) 0
  set cell_area($vt) 0.0
  set taps($vt) 0
  set tap_area($vt) 0.0
}
set fill 0
set block_instances 0
set skipped [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    incr block_instances
  }
  if {![string match CORE* $type]} {
    continue
  }
  if {![regexp {_(R|L|SL)$} [$master getName] -> vt]} {
    set vt other
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {$signal} {
    incr cells($vt)
    set cell_area($vt) [expr {$cell_area($vt) + [area $master]}]
  } elseif {$type eq "CORE_WELLTAP"} {
    incr taps($vt)
    set tap_area($vt) [expr {$tap_area($vt) + [area $master]}]
  } elseif {$type eq "CORE_SPACER"} {
    incr fill
  } else {
    dict incr skipped [$master getName]
  }
}
set total_cells 0
set total_area 0.0
set total_taps 0
set total_tap_area 0.0
foreach vt $vts {
  incr total_cells $cells($vt)
  set total_area [expr {$total_area + $cell_area($vt)}]
  incr total_taps $taps($vt)
  set total_tap_area [expr {$total_tap_area + $tap_area($vt)}]
}
set rows {}
foreach vt [concat $vts total] {
  if {$vt eq "total"} {
    lassign [list $total_cells $total_area $total_taps $total_tap_area] count cell_sum tap_count tap_sum
  } else {
    lassign [list $cells($vt) $cell_area($vt) $taps($vt) $tap_area($vt)] count cell_sum tap_count tap_sum
  }
  if {$vt eq "other" && $count == 0 && $tap_count == 0} {
    continue
  }
  set with_taps [expr {$count + $tap_count}]
  set area_with_taps [expr {$cell_sum + $tap_sum}]
  lappend rows [list $vt $count [share $count $total_cells] [format %.2f $cell_sum] [share $cell_sum $total_area] \
    $with_taps [share $with_taps [expr {$total_cells + $total_taps}]] \
    [format %.2f $area_with_taps] [share $area_with_taps [expr {$total_area + $total_tap_area}]]]
}
puts $report "threshold voltage of the placed standard cells of final.odb, as sign-off's placed_cells counts them"
puts $report "(fill, taps and blocks aside), and with the tap cells added"
table {vt cells share area_um2 share "cells, taps" share "area, taps" share} $rows
puts $report "left out: $fill fill cells, $block_instances macro and slice instances, and in the first columns\
  $total_taps tap cells"
puts $report [format "hold buffers: %d of the %d cells (%s), %.2f of the %.2f um2 (%s)" [dict size $final_holds] \
  $total_cells [share [dict size $final_holds] $total_cells] $hold_area $total_area [share $hold_area $total_area]]
if {[dict size $skipped]} {
  puts $report "also left out, CORE masters with no signal pin that are neither fill nor taps: $skipped"
}
puts $report ""

puts $report "recovery $level: complete"
close $report
file rename -force $report_file.partial $report_file
