# Slice boundary of the routed top in one mode and corner, with the slices' timing views
source flow/open.tcl
source flow/corners.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(BUDGET_REPORT)

read_db $out/final.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_views $corner] {
  read_liberty $lib
}
set_dont_use $::dont_use_cells
read_mode_constraints $mode 0
read_spef $out/final.spef
read_mode_constraints $mode 1

# Budgets as the constraints give them: the slice's SDC holds every input but the clock to an
# edge at which its view's checks were made, loads every output, and gives the spine and the
# scan wires their port delays. The top limits every pin to the library's edge.
proc constraint {file pattern} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    error "budgets: $file has no line matching $pattern"
  }
  return $value
}
set slice_sdc $::env(BUDGET_SLICE_SDC)
foreach name {pin_transition driver_late driver_early spine_pin_late spine_pin_early reset_pin_early
    spine_output_late scan_late scan_in_pin_early spine_load scan_load} {
  set $name [constraint $slice_sdc "^set $name (\\S+)\$"]
}
set slice_edge $pin_transition
set top_edge [constraint $::env(SDC) {^set_max_transition (\S+) \[current_design\]$}]
set setup_uncertainty [constraint $::env(SDC) {^set_clock_uncertainty -setup (\S+) \[get_clocks clk\]$}]
set period [get_property [get_clocks clk] period]

set slices [lsort [lmap cell [get_cells -filter "ref_name == acl_slice" *] {get_full_name $cell}]]
if {[llength $slices] != 4} {
  error "budgets: [llength $slices] acl_slice instances, not 4"
}

set report [open $report_file.partial w]
puts $report "== $mode $corner"
puts $report "top [file normalize $out]/final.odb and final.spef, slice views [file normalize $build/acl_slice/views]"
puts $report "clk period [format %.1f $period] ps"
puts $report ""

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

proc table {header rows} {
  set widths [lmap title $header {string length $title}]
  foreach row $rows {
    set widths [lmap width $widths value $row {expr {max($width, [string length $value])}}]
  }
  foreach line [concat [list $header] $rows] {
    puts $::report [string trimright [join [lmap value $line width $widths {format %-*s $width $value}] "  "]]
  }
  puts $::report ""
}

proc worst_of {values side} {
  set numbers [lsearch -all -inline -not $values none]
  if {![llength $numbers]} {
    return none
  }
  return [tcl::mathfunc::$side {*}$numbers]
}

# The view carries the slice's own insertion delay as the rise of its min and max clock
# tree paths. Their midpoint stands for the mean arrival at the slice's registers, to which
# the slice's port budgets refer.
set handle [open $build/acl_slice/views/acl_slice_$corner.lib]
set view [read $handle]
close $handle
foreach type {min max} {
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
  if {![regexp $pattern $view -> internal($type)]} {
    error "budgets: no ${type}_clock_tree_path rise in the slice view at $corner"
  }
}
set internal_mid [expr {($internal(min) + $internal(max)) / 2}]

# clock at each slice pin, rising edge
puts $report "clock at the slice clk pins (ps, rise): pin early and late, slice registers = pin mid + view [format %.1f $internal_mid]"
set top_mean [mean_clock_arrival clk]
set rows {}
set mids {}
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set mid [expr {($early + $late) / 2}]
  set registers [expr {$mid + $internal_mid}]
  dict set clock_at $slice $registers
  lappend mids $mid
  lappend rows [list $slice [number $early] [number $late] [number $mid] \
    [number [get_property $pin slew_max_rise]] [number $registers] [number [expr {$registers - $top_mean}]]]
}
table {instance early late mid edge registers "registers - top mean"} $rows
puts $report "clock spread among the slice pins [number [expr {[tcl::mathfunc::max {*}$mids] - [tcl::mathfunc::min {*}$mids]}]] ps, top register mean [number $top_mean] ps, view insertion min [number $internal(min)] max [number $internal(max)] ps"
puts $report ""

# pin groups of the slice: patterns, direction, and the budgets at the pin: latest and earliest
# arrival of an input, each its input delay with the driver's delay, or the time that the top
# takes after an output and its load. Of the test pins only scan_en is timed, in shift; the mode
# pins are constants.
set spine_late [expr {$spine_pin_late}]
set scan_pin_late [expr {$scan_late + $driver_late}]
set slice_groups [list \
  lk_* {lk_*} input $spine_late $spine_pin_early - \
  mt_*_in {mt_*} input $spine_late $spine_pin_early - \
  rst_n {rst_n} input $spine_late $reset_pin_early - \
  test {test_mode mbist_mode scan_en} input $scan_pin_late $driver_early - \
  scan_in {scan_in*} input $scan_pin_late $scan_in_pin_early - \
  rs_* {rs_*} output $spine_output_late - $spine_load \
  mt_*_out {mt_*} output $spine_output_late - $spine_load \
  scan_out {scan_out*} output $scan_late - $scan_load]
proc group_pins {patterns direction} {
  set pins {}
  foreach slice $::slices {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet -filter "direction == $direction" $slice/$pattern]
    }
  }
  if {![llength $pins]} {
    error "budgets: no slice pin matches $patterns"
  }
  return $pins
}

proc worst_edge {pin} {
  return [worst_of [list [number [get_property $pin slew_max_rise]] [number [get_property $pin slew_max_fall]]] max]
}

# An input's top-side delay is its arrival at the pin after the slice's registers are clocked,
# late and early, against the latest and earliest arrival that the slice allows. An output's is
# the time that the top takes after the pin, setup and uncertainty included, against the slice's
# output delay. Each pin outside a budget is counted.
set edge_rows {}
set delay_rows {}
set outside_total 0
foreach {group patterns direction late_budget early_budget load_budget} $slice_groups {
  set pins [group_pins $patterns $direction]
  set limit [expr {$direction eq "input" ? $slice_edge : $top_edge}]
  set edge none
  set edge_pin -
  set over 0
  set load -
  set load_pin -
  set loaded 0
  set late {}
  set late_pin -
  set early {}
  set outside 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set registers [dict get $clock_at [lindex [split $name /] 0]]
    set slew [worst_edge $pin]
    if {$slew ne "none" && ($edge eq "none" || $slew > $edge)} {
      set edge $slew
      set edge_pin $name
    }
    if {$slew ne "none" && $slew > $limit} {
      incr over
    }
    if {$direction eq "input"} {
      foreach side {max min} list {late early} {
        set arrival [worst_of [list [number [get_property $pin arrival_${side}_rise]] \
          [number [get_property $pin arrival_${side}_fall]]] $side]
        if {$arrival ne "none"} {
          set delay [expr {$arrival - $registers}]
          if {$side eq "max" && $delay > [worst_of [concat $late $delay] max] - 1e-9} {
            set late_pin $name
          }
          lappend $list $delay
          if {($side eq "max" && $delay > $late_budget) || ($side eq "min" && $delay < $early_budget)} {
            incr outside
          }
        }
      }
      continue
    }
    set capacitance [format %.1f [expr {[[get_nets -of_objects $pin] capacitance [lindex [get_scenes] 0] max] * 1e15}]]
    if {$load eq "-" || $capacitance > $load} {
      set load $capacitance
      set load_pin $name
    }
    if {$capacitance > $load_budget} {
      incr loaded
    }
    set arrival [worst_of [list [number [get_property $pin arrival_max_rise]] [number [get_property $pin arrival_max_fall]]] max]
    set slack [worst_of [list [number [get_property $pin slack_max_rise]] [number [get_property $pin slack_max_fall]]] min]
    if {$arrival ne "none" && $slack ne "none"} {
      set delay [expr {$period - $setup_uncertainty + $registers - ($arrival + $slack)}]
      if {$delay > [worst_of [concat $late $delay] max] - 1e-9} {
        set late_pin $name
      }
      lappend late $delay
      if {$delay > $late_budget} {
        incr outside
      }
    }
  }
  incr outside_total [expr {$outside + $over + ($direction eq "input" ? 0 : $loaded)}]
  lappend edge_rows [list $group $direction [llength $pins] $edge [number $limit] $over $edge_pin $load \
    $load_budget [expr {$direction eq "input" ? "-" : $loaded}] $load_pin]
  lappend delay_rows [list $group $direction [number [worst_of $late max]] \
    [expr {$direction eq "input" ? [number [worst_of $early min]] : "-"}] [number $late_budget] \
    [expr {$direction eq "input" ? [number $early_budget] : "-"}] $outside $late_pin]
}
puts $report "edge and load at the slice pins (ps, fF), worst of the four copies"
table [list group direction pins edge limit over "worst edge at" load "load budget" over "worst load at"] $edge_rows
puts $report "top-side delay at the slice pins (ps), from the mean clock at the slice's registers"
table {group direction late early "late budget" "early budget" outside "latest at"} $delay_rows
puts $report "slice pins outside their budgets: $outside_total"
puts $report ""

# worst setup and hold slack of the paths that end at, start at or cross each group
proc worst_slack {side selection} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$selection]
  set worst none
  set where -
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
  return [list [number $worst] $where]
}

proc slack_rows {groups} {
  set rows {}
  foreach {group selection} $groups {
    lassign [worst_slack max $selection] setup setup_path
    lassign [worst_slack min $selection] hold hold_path
    lappend rows [list $group $setup $hold $setup_path $hold_path]
  }
  return $rows
}

puts $report "slack at the slice pin groups (ps)"
set groups {}
foreach {group patterns direction late_budget early_budget load_budget} $slice_groups {
  set pins [group_pins $patterns $direction]
  lappend groups $group [list [expr {$direction eq "input" ? "-to" : "-through"}] $pins]
}
table {group setup hold "worst setup path" "worst hold path"} [slack_rows $groups]

puts $report "slack at the top port groups (ps)"
set groups {}
foreach {group patterns direction} {
  key_* {key_*} input
  res_* {res_*} output
  apb_*_in {apb_*} input
  apb_*_out {apb_*} output
  scan_*_in {scan_*} input
  scan_*_out {scan_*} output
  irq {irq} output
} {
  set ports [get_ports -quiet -filter "direction == $direction" $patterns]
  if {![llength $ports]} {
    error "budgets: no top port matches $patterns"
  }
  lappend groups $group [list [expr {$direction eq "input" ? "-from" : "-to"}] $ports]
}
table {group setup hold "worst setup path" "worst hold path"} [slack_rows $groups]

puts $report "budgets $mode $corner: complete"
close $report
file rename -force $report_file.partial $report_file
