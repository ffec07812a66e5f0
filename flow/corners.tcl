# Sessions from the clock tree on: one mode, timed at several corners at once.

# The kit holds a second FF view of the simple gates (dated 250407) beside the one that
# sign-off reads, and corner_libs finds both. Keep sign-off's.
proc corner_views {corner} {
  global macro_libs blocks level build
  set libs [lsearch -all -inline -not [corner_libs $corner] *_250407*]
  lappend libs {*}$macro_libs
  foreach block $blocks($level) {
    lappend libs $build/$block/views/${block}_$corner.lib
  }
  return $libs
}

proc read_mode_constraints {mode tree_built} {
  set ::mode $mode
  set ::clock_tree_built $tree_built
  tee -quiet -variable ::sdc_messages [list read_sdc $::env(SDC)]
  puts $::sdc_messages
}

# With the tree built, the port budgets follow the mean clock arrival, which needs parasitics,
# and the parasitics of clock nets need the clocks: the SDC is read before and after them.
proc open_corners {odb mode corners tree_built} {
  global platform_dir clock_wire_layer
  read_db $odb
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_views $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::dont_use_cells
  read_mode_constraints $mode 0
  set_parasitics_model
  set_wire_rc -clock -layer $clock_wire_layer
  if {$tree_built} {
    estimate_parasitics -placement
    read_mode_constraints $mode 1
    estimate_parasitics -placement
  }
}

# worst setup and hold slack and total negative setup slack at each corner, in ps. A path
# found is freed by the next search, so each is read at once. With several clocks the search
# gives a path for each group.
proc corner_slacks {} {
  set slacks [dict create]
  foreach corner [get_scenes] {
    foreach {name side} {setup max hold min} {
      set worst INF
      foreach path [find_timing_paths -scenes $corner -path_delay $side] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
        }
      }
      dict set slacks $corner $name $worst
    }
    dict set slacks $corner tns [sta::time_sta_ui \
      [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]
  }
  return $slacks
}

# Clock figures: the mean arrival and the spread at the registers at each corner, as the port
# budgets measure them, and the worst slew at any register or macro clock pin at one corner
proc clock_figures {slew_corner} {
  lassign [::clock_arrival::measure clk] name pins means
  set figures [dict create]
  dict for {corner mean} $means {
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    dict set figures insertion_${corner}_ps [format %.1f [expr {$mean * 1e12}]]
    dict set figures skew_${corner}_ps [format %.1f [expr {$spread * 1e12}]]
  }
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach edge {rise fall} {
      set slew [$vertex slew_scenes_string $edge [list [sta::find_scene $slew_corner]] max 0 3]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  dict set figures clock_slew_${slew_corner}_ps [format %.1f $worst]
  puts "clock: worst slew at $slew_corner [format %.1f $worst] ps at $worst_pin"
  return $figures
}

# Slacks and clock figures added to a stage's metrics
proc append_figures {stage slew_corner} {
  set handle [open $::out/reports/$stage.metrics a]
  set worst_hold INF
  dict for {corner figures} [corner_slacks] {
    dict for {name value} $figures {
      puts $handle "${name}_${corner}_ps [format %.1f $value]"
    }
    if {$worst_hold eq "INF" || [dict get $figures hold] < $worst_hold} {
      set worst_hold [dict get $figures hold]
    }
  }
  puts $handle "hold_ps [format %.1f [expr {min(0.0, $worst_hold)}]]"
  puts $handle "worst_hold_slack_ps [format %.1f $worst_hold]"
  dict for {name value} [clock_figures $slew_corner] {
    puts $handle "$name $value"
  }
  close $handle
}

# Hold repair after the tree with the level's margin in a mode. An input named in
# port_hold_margin_ps takes its own margin: its earliest arrival moves earlier by the difference
# for the repair alone, and the constraints are then read again.
proc repair_mode_hold {mode} {
  global level mode_hold_margin_ps port_hold_margin_ps
  set margin $mode_hold_margin_ps($level,$mode)
  set ports_moved 0
  if {[info exists port_hold_margin_ps($level,$mode)]} {
    foreach {pattern clock port_margin} $port_hold_margin_ps($level,$mode) {
      set ports [get_ports -filter "direction == input" $pattern]
      if {![llength $ports]} {
        error "repair: no input port matches $pattern"
      }
      set_input_delay {*}[at_mean_arrival $clock] -min [expr {$margin - $port_margin}] $ports
      puts "repair: [llength $ports] inputs $pattern with a hold margin of $port_margin ps"
      set ports_moved 1
    }
  }
  repair_timing -hold -hold_margin $margin
  if {$ports_moved} {
    read_mode_constraints $mode 1
  }
}

# Setup at the inputs of a hardened block is checked against its view, which allows more than
# the block's late budget where the block's own path from the pin is short (709.2 ps at a
# lookup pin against 680, run 062). Each pin whose check allows more gets a max delay that
# takes the excess off its required time, so that repair holds it to the budget less a margin.
# The budget counts from the midpoint of the early and late clock at the block's clk pin plus
# the view's mean insertion delay, as the budget report measures it.
proc aim_block_inputs {} {
  global level blocks build block_input_aim
  if {![info exists block_input_aim] || ![llength $blocks($level)]} {
    return
  }
  if {"SS" ni [get_scenes]} {
    error "aim: the session has no SS scene"
  }
  set period [get_property [get_clocks clk] period]
  set limits [dict create]
  set worst -INF
  foreach block $blocks($level) {
    lassign [dict get $block_input_aim $block] sdc variable patterns margin
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    if {![regexp -line "^set $variable (\\S+)\$" $text -> budget]} {
      error "aim: $sdc sets no $variable"
    }
    set handle [open $build/$block/views/${block}_SS.lib]
    set text [read $handle]
    close $handle
    foreach type {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
      if {![regexp $pattern $text -> insertion($type)]} {
        error "aim: no ${type}_clock_tree_path in the $block view at SS"
      }
    }
    set insertion_mid [expr {($insertion(min) + $insertion(max)) / 2}]

    foreach inst [get_cells -filter "ref_name == $block" *] {
      set name [get_full_name $inst]
      set pins {}
      foreach pattern $patterns {
        lappend pins {*}[get_pins -quiet -filter "direction == input" $name/$pattern]
      }
      if {![llength $pins]} {
        error "aim: no input of $name matches $patterns"
      }

      # early clock from a setup check, late from a hold check
      set early ""
      set late ""
      foreach pin $pins {
        foreach end [find_timing_paths -to $pin -scenes SS -path_delay max] {
          set early [sta::time_sta_ui [[$end target_clk_path] arrival]]
        }
        foreach end [find_timing_paths -to $pin -scenes SS -path_delay min] {
          set late [sta::time_sta_ui [[$end target_clk_path] arrival]]
        }
        if {$early ne "" && $late ne ""} {
          break
        }
      }
      if {$early eq "" || $late eq ""} {
        error "aim: no clocked path into $name"
      }
      set reference [expr {($early + $late) / 2 + $insertion_mid + $budget - $margin}]

      foreach pin $pins {
        foreach end [find_timing_paths -to $pin -scenes SS -path_delay max] {
          set arrival [get_property [lindex [get_property $end points] end] arrival]
          set excess [expr {$arrival + [get_property $end slack] - $reference}]
          set worst [expr {max($worst, $excess)}]
          if {$excess > 0} {
            dict set limits [get_full_name $pin] [expr {$period - $excess}]
          }
        }
      }
    }
  }

  # Each exception makes the timing stale, so they go in after every pin is measured.
  dict for {pin limit} $limits {
    set_max_delay $limit -to [get_pins $pin]
  }
  puts [format "aim: %d block inputs held to their budget, the views allowed up to %.1f ps more" \
    [dict size $limits] $worst]
}
