# Hold slack of one level and mode under each stage's parasitics
source flow/open.tcl
source flow/corners.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

set mode $::env(MODE)
set check $::env(HOLD_CHECK)
set report_file $::env(HOLD_REPORT)

# Sessions read the typical corner too, as the flow's do, since the register that the port
# budgets count from is the one nearest the mean clock arrival at every corner read.
set corners $repair_corners
set session_corners [concat $repair_corners TT]
if {$check ni {margins scan}} {
  error "hold margins: HOLD_CHECK is $check, not margins or scan"
}
set database [expr {[info exists ::env(HOLD_DATABASE)] ? $::env(HOLD_DATABASE) : \
  [dict get {margins route scan cts_func} $check]}]
set spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "eco_hold_func_before"}]

# inputs
set needed [list $out/$database.odb $::env(SDC)]
if {$check eq "margins"} {
  lappend needed $out/$spef.spef
}
foreach block $blocks($level) {
  foreach corner $session_corners {
    lappend needed $build/$block/views/${block}_$corner.lib
  }
}
foreach file $needed {
  if {![file readable $file]} {
    error "hold margins: $file is missing"
  }
}

# The report counts only once its last line is written.
set report [open $report_file.partial w]
set started [clock milliseconds]
proc note {text} {
  puts $::report $text
  puts $text
  flush $::report
}
proc elapsed {} {
  format "%.0f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

proc table {header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  foreach line [concat [list $header] $rows] {
    note [string trimright [join [lmap value $line width $widths {format %-*s $width $value}] "  "]]
  }
  note ""
}

proc ps {seconds} {
  sta::time_sta_ui $seconds
}

# Of an endpoint's worst hold path: the class that the tables split by. Paths from a level
# input come first, then paths into a hardened block's pins, then scan shift paths.
proc path_class {start end} {
  if {[$start is_top_level_port]} {
    return input
  }
  if {![$end is_top_level_port] && [[[$end instance] cell] name] in $::blocks($::level)} {
    return block_pin
  }
  if {[$end port_name] eq "SI"} {
    return scan
  }
  return other
}

# Worst hold path of every timed endpoint at one corner: endpoint name to slack in ps, class and
# startpoint. A path found is freed by the next search, so each is read at once.
proc endpoint_holds {corner} {
  set holds [dict create]
  foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 1e30] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set name [get_full_name $end]
    set slack [ps [$path slack]]
    if {![dict exists $holds $name] || $slack < [lindex [dict get $holds $name] 0]} {
      dict set holds $name [list $slack [path_class $start $end] [get_full_name $start]]
    }
  }
  if {![dict size $holds]} {
    error "hold margins: no timed hold endpoint at $corner"
  }
  return $holds
}

proc wire_loads {pin} {
  set count 0
  set edges [[lindex [$pin vertices] end] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr count
    }
  }
  $edges finish
  return $count
}

proc worst_of {holds} {
  tcl::mathfunc::min {*}[lmap {name figures} $holds {lindex $figures 0}]
}

# value below which the given percent of the sorted values lie, by nearest rank
proc percentile {sorted percent} {
  set rank [expr {max(1, int(ceil($percent / 100.0 * [llength $sorted])))}]
  lindex $sorted [expr {$rank - 1}]
}

proc count_below {values limit} {
  set count 0
  foreach value $values {
    if {$value < $limit} {
      incr count
    }
  }
  return $count
}

proc shortfall {values margin} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + max(0.0, $margin - $value)}]
  }
  return $sum
}

note "hold margins of $level, mode $mode, check $check"
note "database [file normalize $out/$database.odb]"
note "constraints [file normalize $::env(SDC)]"
note "corners $corners reported, $session_corners read, threads $::env(THREADS)"
note ""

if {$check eq "margins"} {
  # Placement parasitics as the tree stage sees them, then the route stage's global-route
  # parasitics, then the extraction of the same database as the ECO stage reads it. Each stage's
  # session read its constraints again after its first parasitics, and so the port budgets'
  # reference register is chosen again for the extraction.
  open_corners $out/$database.odb $mode $session_corners 1
  note "open and placement parasitics: [elapsed]"
  note "port budget reference: [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 1}]"
  foreach corner $corners {
    set holds(placement,$corner) [endpoint_holds $corner]
  }
  note "placement timing: [elapsed]"

  # The route stage leaves its global routes in the database as guides, which the estimate
  # reads. A database without them is routed globally here with the stage's layer adjustments.
  set guided 0
  set signal_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_nets
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {$guided > 0.9 * $signal_nets} {
    note "global routes: guides of $guided of $signal_nets signal nets, read from the database"
  } else {
    set_global_routing_layer_adjustment $signal_layers($level) $route_layer_adjustment
    set_global_routing_layer_adjustment $top_layer($level) $route_top_layer_adjustment
    pin_access
    global_route
    note "global routes: guides of only $guided of $signal_nets signal nets in the database, routed again here"
  }
  estimate_parasitics -global_routing
  foreach corner $corners {
    set holds(global,$corner) [endpoint_holds $corner]
  }
  note "global-route timing: [elapsed]"

  foreach corner $session_corners {
    read_spef -corner $corner $out/$spef.spef
  }
  array unset ::clock_arrival::chosen
  read_mode_constraints $mode 1

  # Drivers without a load, such as unused SRAM read data, have no wire to extract. Any other
  # driver left without parasitics fails the check.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "hold margins: no annotation counts in\n$annotation"
  }
  set unloaded 0
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![wire_loads $pin]} {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "hold margins: [llength $unannotated] drivers with loads lack parasitics, first [lindex $unannotated 0]"
  }
  note "extracted parasitics [file normalize $out/$spef.spef], $unloaded drivers without a load unannotated"
  note "port budget reference: [lmap key [array names ::clock_arrival::chosen] {lindex [split $key ,] 1}]"
  foreach corner $corners {
    set holds(extracted,$corner) [endpoint_holds $corner]
  }
  note "extracted timing: [elapsed]"
  note ""

  note "worst hold slack (ps) and timed endpoints"
  set rows {}
  foreach parasitics {placement global extracted} {
    foreach corner $corners {
      lappend rows [list $parasitics $corner [format %.1f [worst_of $holds($parasitics,$corner)]] \
        [dict size $holds($parasitics,$corner)]]
    }
  }
  table {parasitics corner worst endpoints} $rows

  # change of slack from each estimate to the extraction, for endpoints under 50 ps there
  set classes [concat input [expr {[llength $blocks($level)] ? "block_pin" : ""}] scan other all]
  set detail [open $report_file.endpoints w]
  puts $detail "corner endpoint class placement_ps global_ps extracted_ps startpoint"
  foreach corner $corners {
    dict for {name figures} $holds(placement,$corner) {
      lassign $figures placement class start
      foreach parasitics {global extracted} {
        if {![dict exists $holds($parasitics,$corner) $name]} {
          error "hold margins: $name has no hold path at $corner with $parasitics parasitics"
        }
      }
      set global [lindex [dict get $holds(global,$corner) $name] 0]
      set extracted [lindex [dict get $holds(extracted,$corner) $name] 0]
      puts $detail [format "%s %s %s %.2f %.2f %.2f %s" $corner $name $class $placement $global $extracted $start]
    }
  }
  close $detail

  foreach estimate {placement global} {
    note "extracted minus $estimate slack (ps), endpoints under 50 ps with $estimate parasitics"
    set rows {}
    foreach corner $corners {
      foreach class $classes {
        set changes {}
        dict for {name figures} $holds($estimate,$corner) {
          lassign $figures slack path_class
          if {$slack >= 50 || ($class ne "all" && $class ne $path_class)} {
            continue
          }
          lappend changes [expr {[lindex [dict get $holds(extracted,$corner) $name] 0] - $slack}]
        }
        if {![llength $changes]} {
          lappend rows [list $corner $class 0 - - - - - - - -]
          continue
        }
        set changes [lsort -real $changes]
        set row [list $corner $class [llength $changes] [format %.1f [lindex $changes 0]]]
        foreach percent {0.1 1 5} {
          lappend row [format %.1f [percentile $changes $percent]]
        }
        foreach fall {2 5 10 15} {
          lappend row [count_below $changes -$fall]
        }
        lappend rows $row
      }
    }
    table {corner class endpoints worst 0.1% 1% 5% "fall>2" "fall>5" "fall>10" "fall>15"} $rows
  }
  note "endpoint slacks in [file normalize $report_file.endpoints]"
}

if {$check eq "scan"} {
  # The tree's database before the shift pass, with clocks propagated at placement parasitics
  # as the pass saw them
  open_corners $out/$database.odb $mode $session_corners 1
  note "open and placement parasitics: [elapsed]"
  set handle [open $::env(SDC)]
  set sdc_text [read $handle]
  close $handle
  set uncertainties [dict create]
  foreach {match value clock} [regexp -all -inline -line \
      {^set_clock_uncertainty -hold (\S+) \[get_clocks (\S+)\]$} $sdc_text] {
    dict set uncertainties $clock $value
  }
  set limits {0 5 10 20 30}

  # margins of the pass table: round figures, the flow's own for this level and mode, and any
  # given in HOLD_MARGINS
  set margins {0 10 20 30}
  if {[info exists cts_hold_margin_ps]} {
    lappend margins $cts_hold_margin_ps
  }
  if {[info exists mode_hold_margin_ps($level,$mode)]} {
    lappend margins $mode_hold_margin_ps($level,$mode)
  }
  if {[info exists ::env(HOLD_MARGINS)]} {
    lappend margins {*}$::env(HOLD_MARGINS)
  }
  set margins [lsort -integer -unique $margins]

  # Each scan path under 30 ps is read at once: slack, data arrival, required time, capture
  # clock arrival and library hold time. The launch clock arrival and the clock nets follow once
  # every path has been read.
  set count_rows {}
  foreach corner $corners {
    set counts [dict create]
    set scan_paths($corner) {}
    foreach path [find_timing_paths -scenes $corner -path_delay min -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max 30] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set slack [ps [$path slack]]
      set class [path_class $start $end]
      set start_instance [$start instance]
      if {$class eq "scan" && ![$start is_top_level_port]
          && [sta::find_pin [get_full_name $start_instance]/SI] ne "NULL"} {
        set class scan_flop
        set capture [$path target_clk_path]
        lappend scan_paths($corner) [list [get_full_name $end] [get_full_name $start_instance] $slack \
          [ps [$path data_arrival_time]] [ps [$path data_required_time]] [ps [$path target_clk_delay]] \
          [ps [$path margin]] [get_full_name [$capture pin]] [get_name [get_property $path startpoint_clock]] \
          [get_name [get_property $path endpoint_clock]]]
      }
      foreach limit $limits {
        if {$slack < $limit} {
          dict incr counts $class,$limit
          dict incr counts all,$limit
        }
      }
    }
    foreach class {all scan_flop scan input block_pin other} {
      if {$class eq "block_pin" && ![llength $blocks($level)]} {
        continue
      }
      set row [list $corner $class]
      foreach limit $limits {
        lappend row [expr {[dict exists $counts $class,$limit] ? [dict get $counts $class,$limit] : 0}]
      }
      lappend count_rows $row
    }
  }
  note "hold endpoints under each slack, ps (scan_flop: SI launched by a scan flop, scan: other SI paths)"
  table [concat corner class [lmap limit $limits {format "<%d" $limit}]] $count_rows

  # Slack = data - skew + crpr - uncertainty - hold, where data runs from the launch clock pin to
  # SI and skew is the capture minus the launch clock arrival. Zero skew takes skew - crpr as 0.
  set detail [open $report_file.paths w]
  puts $detail "corner endpoint launch slack_ps data_ps launch_clock_ps capture_clock_ps crpr_ps hold_ps skew_after_crpr_ps zero_skew_slack_ps launch_clock_net capture_clock_net"
  set split_rows {}
  set pass_rows {}
  foreach corner $corners {
    if {![llength $scan_paths($corner)]} {
      lappend split_rows [list $corner none 0 - - - - -]
      continue
    }
    set groups [dict create]
    foreach scan_path $scan_paths($corner) {
      lassign $scan_path end launch slack arrival required capture hold capture_pin clock capture_clock
      if {![dict exists $uncertainties $capture_clock]} {
        error "hold margins: no hold uncertainty of $capture_clock in $::env(SDC)"
      }
      set uncertainty [dict get $uncertainties $capture_clock]
      set launch_pin [sta::find_pin $launch/CLK]
      if {$launch_pin eq "NULL"} {
        error "hold margins: launch flop $launch has no CLK pin"
      }
      set vertex [lindex [$launch_pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      set arrivals [::clock_arrival::edges $vertex $edge min]
      if {![dict exists $arrivals [list $clock $corner $edge]]} {
        error "hold margins: no $clock arrival at $launch/CLK at $corner"
      }
      set launch_clock [ps [dict get $arrivals [list $clock $corner $edge]]]
      set data [expr {$arrival - $launch_clock}]
      set crpr [expr {$capture + $uncertainty + $hold - $required}]
      set skew [expr {$capture - $launch_clock - $crpr}]
      set zero_skew [expr {$slack + $skew}]
      set launch_net [get_full_name [$launch_pin net]]
      set capture_net [get_full_name [[sta::find_pin $capture_pin] net]]
      set sharing [expr {$launch_net eq $capture_net ? "shared_leaf" : "other_leaf"}]
      puts $detail [format "%s %s %s %.2f %.2f %.2f %.2f %.2f %.2f %.2f %.2f %s %s" $corner $end $launch \
        $slack $data $launch_clock $capture $crpr $hold $skew $zero_skew $launch_net $capture_net]
      foreach group [list $sharing all] {
        dict lappend groups $group [list $slack $data $skew $hold $zero_skew]
      }
    }
    dict for {group values} $groups {
      set row [list $corner $group [llength $values]]
      foreach index {0 1 2 3 4} {
        set sorted [lsort -real [lmap value $values {lindex $value $index}]]
        lappend row [format "%.1f/%.1f/%.1f" [lindex $sorted 0] [percentile $sorted 50] [lindex $sorted end]]
      }
      lappend split_rows $row
      set row [list $corner $group [llength $values]]
      set slacks [lmap value $values {lindex $value 0}]
      set zero_skew_slacks [lmap value $values {lindex $value 4}]
      foreach margin $margins {
        set now [expr {[llength $values] - [count_below $slacks $margin]}]
        set zero [expr {[llength $values] - [count_below $zero_skew_slacks $margin]}]
        lappend row "$now/$zero" [format "%.0f/%.0f" [shortfall $slacks $margin] [shortfall $zero_skew_slacks $margin]]
      }
      lappend pass_rows $row
    }
  }
  close $detail
  note "scan_flop paths under 30 ps, min/median/max in ps (skew after crpr: capture - launch - crpr)"
  note "shared_leaf: launch and capture CLK pins on one clock net, other_leaf: on different nets"
  note "hold uncertainty (ps) by clock: $uncertainties"
  table {corner group paths slack data skew hold zero_skew_slack} $split_rows
  note "scan_flop paths passing at each margin as timed / with zero skew, and the sum of their"
  note "shortfalls below the margin as timed / with zero skew, ps"
  set header {corner group paths}
  foreach margin $margins {
    lappend header "pass@$margin" "short@$margin"
  }
  table $header $pass_rows
  note "path figures in [file normalize $report_file.paths]"
}

note "total [elapsed]"
note "hold margins $level $mode $check: complete"
close $report
file rename -force $report_file.partial $report_file
