# Stage views: the routed level as the level above and the integrator see it. Each timing model
# is written in a session with its corner alone, because several loaded corners give every
# model the slow clock-to-output, and from constraints without input drivers, because a driving
# cell on the clock port is counted into every arc. The clock is the built tree, timed on the
# extracted parasitics.
source flow/open.tcl
source flow/corners.tcl
source flow/settings/cts.tcl

set corner $::env(CORNER)
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "$out/views"}]
file mkdir $views

read_db $out/final.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [corner_views $corner] {
  read_liberty $lib
}
set_dont_use $::dont_use_cells

# Constraints of one mode, as sign-off reads them, with the port delays referred to a register
# clock pin of the built tree. Each mode takes a session of its own after the TT one, whose
# parasitics it reads, because read_sdc adds to the constraints already read and the port
# budgets refuse a port whose delay moves to another clock (the top's APB ports in shift).
if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  read_mode_constraints $mode 0
  read_spef $views/${level}_$corner.spef
  read_mode_constraints $mode 1
  write_sdc -no_timestamp $views/${level}_$mode.sdc
  puts "views: $level constraints in $mode, port delays from the clock arrival at $corner"
  exit
}

# the views that do not depend on the corner, once
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  file copy -force $out/final.v $views/$level.v
  file copy -force $out/final.gds $views/$level.gds
}

# Parasitics without the fill, as in the final stage. The kit has one rule set, so every
# corner's file holds the same values.
remove_fillers
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${level}_$corner.spef

set ::port_drivers 0
read_mode_constraints func 0
read_spef $views/${level}_$corner.spef
read_mode_constraints func 1

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The input checks hold only for the edge that the SDC gives the pins, so each signal input but
# the clock carries it as its limit, which the level above then repairs to. Likewise an input
# with an earliest arrival in the level's budgets holds no earlier than that: its hold check is
# raised to the budget, counted from the clock pin through the midpoint of the level's own
# insertion delay. The checks of the model alone asked the top for about 40 ps less than the
# slice's own sign-off assumed (trial 061).
# Outputs carry their load budget as a capacitance limit, which the top's sign-off then checks.
# The top's repair does not buffer a net that a block drives, so the limit only reports.
if {[info exists ::pin_transition]} {
  set lib_file $views/${level}_$corner.lib
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  foreach type {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> insertion($type)]} {
      error "views: no ${type}_clock_tree_path in $lib_file"
    }
  }
  set insertion_mid [expr {($insertion(min) + $insertion(max)) / 2}]
  set earliest [dict create]
  foreach {patterns variable} {{lk_* mt_*} spine_pin_early {rst_n} reset_pin_early {scan_in*} scan_in_pin_early} {
    if {[info exists ::$variable]} {
      foreach pattern $patterns {
        dict set earliest $pattern [set ::$variable]
      }
    }
  }
  set loads [dict create]
  foreach {patterns variable} {{rs_* mt_r*} spine_load {scan_out*} scan_load} {
    if {[info exists ::$variable]} {
      foreach pattern $patterns {
        dict set loads $pattern [set ::$variable]
      }
    }
  }
  set limited 0
  set raised 0
  set loaded 0
  set lines {}
  set pin ""
  set floor ""
  set type ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
      set pin $name
      set floor ""
      set load ""
      set type ""
      dict for {pattern budget} $earliest {
        if {[string match $pattern $pin]} {
          set floor [expr {$budget + $insertion_mid}]
        }
      }
      dict for {pattern budget} $loads {
        if {[string match $pattern $pin]} {
          set load $budget
        }
      }
    }
    regexp {timing_type : (\S+);} $line -> type
    if {[regexp {^(\s*)values\("([-0-9.]+)"\);} $line -> indent value]} {
      if {$type eq "hold_rising" && $floor ne "" && $value < $floor} {
        set line "${indent}values(\"[format %.5f $floor]\");"
        incr raised
      }
    }
    lappend lines $line
    if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {clk VDD VSS}} {
      lappend lines "${indent}max_transition : [format %.1f $::pin_transition];"
      incr limited
    }
    if {[regexp {^(\s*)direction : output;} $line -> indent] && $load ne ""} {
      lappend lines "${indent}max_capacitance : [format %.1f $load];"
      incr loaded
    }
  }
  set handle [open $lib_file w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  puts "views: max_transition $::pin_transition ps on $limited input pins"
  puts [format "views: %d hold checks raised to the earliest arrival of the budgets, insertion %.1f ps" \
    $raised $insertion_mid]
  puts "views: max_capacitance on $loaded output pins"
}
puts [format "views: %s at %s, mean clock arrival %.1f ps" $level $corner [mean_clock_arrival clk]]
