# Flat timing of one mode and corner, with every slice instance read from its own netlist and SPEF
source flow/settings/platform.tcl

set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_dir $::env(FLAT_TOP)
set slice_dir $::env(FLAT_SLICE)
set leave_out [expr {[info exists ::env(FLAT_LEAVE_OUT)] ? $::env(FLAT_LEAVE_OUT) : ""}]
set period [expr {[info exists ::env(FLAT_PERIOD)] ? $::env(FLAT_PERIOD) : ""}]

# The report is complete only once its last line is written, so a session that stops early
# leaves no report and the make rule fails it.
set report_file $::env(FLAT_REPORT)
set report [open $report_file.partial w]
set failed {}

# The report text of the commands in body, kept in variable. Unlike with_output_to_variable,
# an error in body is raised and not swallowed.
proc capture {variable body} {
  upvar 1 $variable text
  sta::redirect_string_begin
  catch {uplevel 1 $body} message options
  set text [sta::redirect_string_end]
  return -options $options $message
}

proc result {name passed text} {
  set line "[expr {$passed ? "PASS" : "FAIL"}] $name: $text"
  puts $::report $line
  puts $line
  if {!$passed} {
    lappend ::failed $name
  }
}

puts $report "flat timing of $level, mode $mode, corner $corner"
puts $report "top: $top_dir"
puts $report "slice: $slice_dir"
if {$period ne ""} {
  puts $report "clk period overridden to $period ps"
}
if {$leave_out ne ""} {
  puts $report "parasitics of $leave_out left out"
}

# Standard cells as the flow's corner views pick them, and the SRAM views. The slice is timed
# from its netlist, so its own Liberty view is never read. The kit's simple gates carry a timing
# group on an output port, which the platform's own flow also silences.
suppress_msg 1212
foreach lib [lsearch -all -inline -not [corner_libs $corner] *_250407*] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# netlists
read_verilog $slice_dir/layout/final.v
if {$level eq "acl_top"} {
  read_verilog $top_dir/layout/final.v
}
link_design $level

# A level's leaf cells must all come from Liberty, and at the top every slice must be linked
# to the slice netlist rather than left as a black box.
set missing {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
    lappend missing [get_full_name $cell]
  }
}
set slices {}
if {$level eq "acl_top"} {
  foreach cell [get_cells -filter "ref_name == acl_slice" *] {
    lappend slices [get_full_name $cell]
  }
}
set link_text "[sta::network_leaf_instance_count] leaf cells, slice instances: [expr {[llength $slices] ? $slices : "none"}]"
if {[llength $missing]} {
  result link 0 "$link_text, [llength $missing] without Liberty: [lrange $missing 0 9]"
} elseif {$level eq "acl_top" && [llength $slices] == 0} {
  result link 0 "$link_text, no acl_slice instance at the top"
} else {
  result link 1 $link_text
}

set sdc $::env(FLAT_SDC)
set ::mode $mode
set ::port_drivers 1

# The SDC is read once before the parasitics, so that the port loads are in place when the
# SPEF is read, and once after them, because the port budgets count from the propagated
# clock arrival at the registers.
set ::clock_tree_built 0
read_sdc $sdc

# parasitics of the level itself, then of each slice instance
set own_dir [expr {$level eq "acl_top" ? $top_dir : $slice_dir}]
set spef_reads [list $level [list $own_dir/parasitics/$corner.spef]]
foreach slice $slices {
  lappend spef_reads $slice [list -path $slice $slice_dir/parasitics/$corner.spef]
}
set spef_warnings {}
set spef_read {}
foreach {name arguments} $spef_reads {
  if {$name eq $leave_out} {
    continue
  }
  lappend spef_read $name
  capture messages {
    read_spef {*}$arguments
  }
  puts $messages
  foreach line [split $messages "\n"] {
    if {[string match "Warning*" $line]} {
      lappend spef_warnings "$name: $line"
    }
  }
}
if {[llength $spef_warnings]} {
  result spef 0 "[llength $spef_warnings] warnings, first [lindex $spef_warnings 0]"
} else {
  result spef 1 "read without warnings for [expr {[llength $spef_read] ? $spef_read : "nothing"}]"
}

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A shorter clk period, for the check's own failing case
if {$period ne ""} {
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
}

foreach {clock pin} [array get ::clock_arrival::chosen] {
  puts $report "port budgets of [lindex [split $clock ,] 0] count from [lindex [split $clock ,] 1]"
}

# Annotation. The report lists each unannotated driver, and under a partly annotated one the
# load pins that its parasitics miss. A driver whose net reaches no load has nothing to time
# and is only listed. The drivers listed must add up to the counts that the report gives.
capture annotation {
  report_parasitic_annotation -report_unannotated
}
set counted [regexp -all -inline {Found (\d+) (?:partially )?unannotated drivers} $annotation]
set total 0
foreach {match count} $counted {
  incr total $count
}
set unannotated {}
set unloaded {}
set missed_loads {}
foreach line [split $annotation "\n"] {
  if {[regexp {^  (\S.*)$} $line -> name]} {
    lappend missed_loads $name
    continue
  }
  if {![regexp {^ (\S.*)$} $line -> name]} {
    continue
  }
  set pin [sta::find_pin $name]
  set loads 0
  if {$pin eq "NULL"} {
    set loads unknown
  } else {
    set edges [[lindex [$pin vertices] end] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads eq "0"} {
    lappend unloaded $name
  } else {
    lappend unannotated $name
  }
}

# Each failing driver or missed load is counted under the slice instance that holds it.
proc owner {name} {
  foreach slice $::slices {
    if {[string match "$slice/*" $name]} {
      return $slice
    }
  }
  return $::level
}

set listed [expr {[llength $unannotated] + [llength $unloaded]}]
if {[llength $counted] != 4 || $listed != $total} {
  result parasitics 0 "annotation report unread: [llength $counted] counts, $total drivers counted, $listed listed"
} elseif {[llength $unannotated]} {
  set owners [dict create]
  foreach name [concat $unannotated $missed_loads] {
    dict incr owners [owner $name]
  }
  set by_owner {}
  dict for {name count} $owners {
    lappend by_owner "$name $count"
  }
  set text "[llength $unannotated] drivers with loads but without full parasitics"
  result parasitics 0 "$text, pins by instance: [join $by_owner {, }]"
  puts $report "first unannotated drivers: [lrange $unannotated 0 19]"
  puts $report "first load pins missed: [lrange $missed_loads 0 19]"
} else {
  result parasitics 1 "every driver with a load is annotated"
}
if {[llength $unloaded]} {
  puts $report "[llength $unloaded] unannotated drivers without a load: [lrange $unloaded 0 19]"
}

# Unconstrained endpoints, unclocked or multiply clocked registers, ports without delays and
# loops, as check_setup lists them. A port without a delay is accepted where a set_max_delay
# bounds its paths, as for the asynchronous resets. Any other line fails.
capture setup_messages {
  check_setup -verbose
}
set counts [dict create]
set listings [dict create]
set kind ""
foreach line [split $setup_messages "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.*)\.$} $line -> count kind]} {
    dict set counts $kind $count
    dict set listings $kind {}
  } elseif {$kind ne "" && [regexp {^  (\S.*)$} $line -> name]} {
    dict lappend listings $kind $name
  } elseif {[string trim $line] ne ""} {
    dict incr counts "unread lines"
    dict lappend listings "unread lines" $line
  }
}

# check_setup finds the clocks of a register through the whole clock network, so a clock mux
# whose select is held by case analysis still gives its registers both clocks. A register pin
# at which arrivals of one clock alone are timed is accepted.
proc arriving_clocks {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set slash [string last / $name]
    set instance [string map {\[ \\\[ \] \\\]} [string range $name 0 [expr {$slash - 1}]]]
    set pin [sta::find_pin $instance[string range $name $slash end]]
  }
  if {$pin eq "NULL"} {
    return unknown
  }
  capture arrivals {
    report_arrival $pin
  }
  set clocks {}
  foreach {match clock} [regexp -all -inline {\((\S+) [\^v]\)} $arrivals] {
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  return [llength $clocks]
}

# An endpoint that check_setup calls unconstrained is accepted where a set_max_delay from a port
# times it, as for the first spine reset flop in shift, which sees nothing but rst_n there.
proc bounded_endpoint {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    return 0
  }
  foreach path [find_timing_paths -to $pin -path_delay max] {
    if {[[get_property $path startpoint] is_top_level_port]} {
      return 1
    }
  }
  return 0
}

set problems {}
set bounded {}
set bounded_endpoints {}
set muxed {}
dict for {kind count} $counts {
  set names [dict get $listings $kind]
  if {[llength $names] != $count} {
    lappend problems "$kind: $count counted, [llength $names] listed"
    continue
  }
  set direction ""
  switch -glob -- $kind {
    "input port* missing set_input_delay" {
      set direction -from
    }
    "output port* missing set_output_delay" {
      set direction -to
    }
  }
  set left {}
  foreach name $names {
    if {$direction ne "" && [llength [find_timing_paths $direction [get_ports $name] -path_delay max]]} {
      lappend bounded $name
    } elseif {[string match "unconstrained endpoint*" $kind] && [bounded_endpoint $name]} {
      lappend bounded_endpoints $name
    } elseif {[string match "register/latch pin* with multiple clocks" $kind] && [arriving_clocks $name] == 1} {
      lappend muxed $name
    } else {
      lappend left $name
    }
  }
  if {[llength $left]} {
    lappend problems "[llength $left] $kind"
    puts $report "$kind: [lrange $left 0 19]"
  }
}
set accepted "[llength $bounded] ports bounded by set_max_delay alone"
if {[llength $bounded]} {
  append accepted " ($bounded)"
}
append accepted ", [llength $bounded_endpoints] endpoints timed by set_max_delay alone"
if {[llength $bounded_endpoints]} {
  append accepted " ($bounded_endpoints)"
}
append accepted ", [llength $muxed] register pins behind a held clock mux"
if {[llength $muxed]} {
  puts $report "register pins behind a held clock mux: [lrange $muxed 0 19]"
}
if {[llength $problems]} {
  result constrained 0 "check_setup: [join $problems {, }]; accepted $accepted"
} else {
  result constrained 1 "check_setup reports nothing else; accepted $accepted"
}

# Worst slack, total negative slack and violating endpoints. A side without any timed path
# fails. A path found is freed by the next search, so it is read at once.
set figures [dict create]
foreach {side kind} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack]
  set slack ""
  if {[llength $paths]} {
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
  }
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  dict set figures ${kind}_ps [expr {$slack eq "" ? "none" : [format %.1f $slack]}]
  dict set figures ${kind}_tns_ps [format %.1f $tns]
  dict set figures ${kind}_violations $violations
  if {$slack eq ""} {
    result $kind 0 "no timed path"
  } else {
    set text "worst [format %.1f $slack] ps at $endpoint, TNS [format %.1f $tns] ps, $violations violating endpoints"
    result $kind [expr {$slack >= 0}] $text
  }
}

foreach {side kind} {max setup min hold} {
  capture paths {
    report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  puts $report "\nfive worst $kind paths of each group\n$paths"
}

set verdict [expr {[llength $failed] ? "FAIL" : "PASS"}]
set line "flat timing $mode $corner: $verdict"
dict for {name value} $figures {
  append line " $name $value"
}
if {[llength $failed]} {
  append line " failed $failed"
}
puts $report $line
puts $line
close $report
file rename -force $report_file.partial $report_file
