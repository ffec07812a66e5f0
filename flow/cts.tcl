# Stage clock tree: the register tree, SRAM clocks ahead of it, and repair in every mode at the
# slow and the fast corner
source flow/open.tcl
source flow/corners.tcl
source flow/report.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl

open_corners $out/place.odb func [concat $repair_corners TT] 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The builder would put the SRAM clock pins on one tree with the hardened blocks and clock them
# far ahead of their flops, so they stay off the clock net until the register tree stands.
# Hardened blocks stay off too. Left on, the builder balanced the top's registers against the
# slices' insertion delay with a chain of delay buffers at the root, drove all four slice pins
# from one leaf buffer (224 ps edge at TT) and put the registers 700 to 880 ps after the port at
# SS. The level's own script gives the blocks lines of their own.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
set block_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match fakeram* [$master getName]]} {
    lappend macro_clock_pins $iterm
  } elseif {[$master isBlock]} {
    lappend block_clock_pins $iterm
  }
}
# Registers east of the level's split line, if it has one, stay off as well.
set spine_clock_pins {}
if {[info exists spine_split_x_um($level)]} {
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && [$iterm isInputSignal]
        && [lindex [$inst getLocation] 0] > $spine_split_x_um($level) * $dbu} {
      lappend spine_clock_pins $iterm
    }
  }
}
foreach iterm [concat $macro_clock_pins $block_clock_pins $spine_clock_pins] {
  $iterm disconnect
}
puts "cts: [llength $macro_clock_pins] macro, [llength $block_clock_pins] block and\
  [llength $spine_clock_pins] spine clock pins off the tree"

# With several corners read, the builder finds no layout for its dummy loads (CTS-0118).
# the point of the core nearest a pin, in um
proc pin_location {bterm} {
  set pin_box [$bterm getBBox]
  set core [$::block getCoreArea]
  list [expr {double(min(max([$pin_box xCenter], [$core xMin]), [$core xMax])) / $::dbu}] \
    [expr {double(min(max([$pin_box yCenter], [$core yMin]), [$core yMax])) / $::dbu}]
}

# Every input port but the clocks reaches its loads through a buffer at the pin. Synthesis
# leaves none at the top, and the stitcher joins the scan inputs straight to the first flop
# of a chain.
set input_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} {
      set bare 1
    }
  }
  if {$bare || $buffer_every_port($level)} {
    insert_buffer -buffer_cell $input_port_buffer -net [$net getName] -location [pin_location $bterm] \
      -buffer_name input_port_buffer_[incr input_port_buffers]
    puts "cts: buffer at input [$bterm getName]"
  }
}

# Outputs that logic drives straight get a buffer at the pin too, where the level buffers every
# port.
set output_port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {!$buffer_every_port($level) || [$bterm getIoType] ne "OUTPUT" || $net eq "NULL"
      || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set master [[[$net getFirstOutput] getInst] getMaster]
  if {[$master isBlock] || [string match BUF* [$master getName]]} {
    continue
  }
  insert_buffer -buffer_cell $input_port_buffer -net [$net getName] -location [pin_location $bterm] \
    -buffer_name output_port_buffer_[incr output_port_buffers]
}
puts "cts: $output_port_buffers buffers at outputs"

# Enables that a level's blocks share with its own registers reach the blocks on a net of their
# own from the port buffer, which repair then buffers as a line.
foreach port $block_enable_ports($level) {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match input_port_buffer_* [[$iterm getInst] getName]]} {
      set net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {![llength $loads]} {
    error "cts: $port reaches no block pin"
  }
  insert_buffer -buffer_cell $block_enable_buffer -load_pins $loads \
    -location [pin_location [$block findBTerm $port]] -buffer_name ${port}_block_buffer \
    -net_name ${port}_block
  puts "cts: $port reaches [llength $loads] block pins on a net of their own"
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter_um \
  -repair_clock_nets \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# The builder leaves a few registers on branch nets that drive leaf buffers across 35 um: a
# flop of the top's load register saw a 78 ps edge at SS on such a net. Each goes to the leaf
# net of the nearest buffer on its branch. Clock gates stay where the builder put them: it
# hangs them high to make up for the gate and the subtree below it.
set moved_sinks 0
foreach net [$block getNets] {
  if {!$move_branch_sinks($level) || ![string match clknet_* [$net getName]]} {
    continue
  }
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend buffers [$iterm getInst]
    } elseif {[string match *DF* [[[$iterm getInst] getMaster] getName]]} {
      lappend sinks $iterm
    }
  }
  if {![llength $buffers]} {
    continue
  }
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    set nearest [lindex [lsort -real -index 0 [lmap buffer $buffers {
      lassign [$buffer getLocation] buffer_x buffer_y
      list [expr {hypot($buffer_x - $x, $buffer_y - $y)}] $buffer
    }]] 0 1]
    $sink disconnect
    $sink connect [[$nearest findITerm Y] getNet]
    incr moved_sinks
  }
}
puts "cts: $moved_sinks registers moved from branch nets to leaf nets"

# The builder can still leave a flop farther from its leaf buffer than the cluster diameter: six
# flops of the slice sat 37 um from theirs, with a 113 ps edge at TT once routed (run 053). Each
# such flop goes to the leaf net of the nearest leaf buffer.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaf_buffers $inst
  }
}
set far_limit [expr {$clock_cluster_diameter_um * [$block getDbUnitsPerMicron]}]
set far_sinks {}
foreach buffer $leaf_buffers {
  lassign [$buffer getLocation] buffer_x buffer_y
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match *DF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {hypot($x - $buffer_x, $y - $buffer_y) > $far_limit} {
      lappend far_sinks $iterm
    }
  }
}
foreach sink $far_sinks {
  lassign [[$sink getInst] getLocation] x y
  set nearest [lindex [lsort -real -index 0 [lmap buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    list [expr {hypot($buffer_x - $x, $buffer_y - $y)}] $buffer
  }]] 0 1]
  set net [[$nearest findITerm Y] getNet]
  if {$net ne [$sink getNet]} {
    $sink disconnect
    $sink connect $net
  }
}
puts "cts: [llength $far_sinks] registers farther than $clock_cluster_diameter_um um from their leaf buffer"

# A buffer right at the clock pin carries the whole tree, so that the port, driven as from a
# small buffer outside, sees one short wire. Without it the routed port net to the tree's
# first buffers took 79 ps at SS with a 166 ps edge.
insert_buffer -buffer_cell $clock_root_buffer -net [$clock_net getName] \
  -location [pin_location [$block findBTerm clk]] -buffer_name clock_port_buffer
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match clock_port_buffer* [[$iterm getInst] getName]]} {
    set clock_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
estimate_parasitics -placement

# Clock arrival at a pin at FF, in ps, as the port budgets measure it; empty where no clock
# arrives
proc fast_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk FF]} {
    return ""
  }
  return [expr {[dict get $arrivals clk FF] * 1e12}]
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Late branches of the builder's tree move up one level. A gate or buffer of the tree whose
# registers arrive later than the mean of all registers by more than half the delay of the
# buffer that drives it moves up to that buffer's input net, where that holds at SS and at FF
# and none of its registers would then come before the earliest register. At the top the
# registers behind the maintenance staging gates came 55 ps after the mean at SS, behind two
# delay buffers and a leaf buffer of the builder's (run 054).
proc tree_registers {net} {
  set registers {}
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match *DF* $master]} {
        lappend registers [get_full_name [sta_pin $iterm]]
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

# SS and FF arrival of clk at a pin in ps, empty where clk does not arrive (the APB clock's tree)
proc corner_arrivals {pin} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} {
    return {}
  }
  return [list [expr {[dict get $arrivals clk SS] * 1e12}] [expr {[dict get $arrivals clk FF] * 1e12}]]
}

# Register arrivals at SS and FF in ps, by pin name
proc register_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals [dict create]
  dict for {pin corners} $pins {
    dict set arrivals [get_full_name $pin] \
      [list [expr {[dict get $corners SS] * 1e12}] [expr {[dict get $corners FF] * 1e12}]]
  }
  return $arrivals
}

proc latest {arrivals index} {
  tcl::mathfunc::max {*}[lmap times [dict values $arrivals] {lindex $times $index}]
}

# A move that makes the latest register later at either corner, by slowing the branches that
# share the new net, is taken back and not tried again.
set hoisted 0
set register_arrivals [register_arrivals]
set refused {}
for {set round 0} {$trim_late_branches($level) && $round < $late_branch_moves} {incr round} {
  set all_slow [lmap times [dict values $register_arrivals] {lindex $times 0}]
  set all_fast [lmap times [dict values $register_arrivals] {lindex $times 1}]
  set mean_slow [mean $all_slow]
  set mean_fast [mean $all_fast]
  set first_slow [tcl::mathfunc::min {*}$all_slow]
  set first_fast [tcl::mathfunc::min {*}$all_fast]
  set best {}
  foreach driver [$block getInsts] {
    set name [$driver getName]
    if {!([string match clkbuf_* $name] || [string match delaybuf_* $name])} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} {
      continue
    }
    set input_times [corner_arrivals [sta_pin [$driver findITerm A]]]
    set output_times [corner_arrivals [sta_pin [$driver findITerm Y]]]
    if {![llength $input_times] || ![llength $output_times]} {
      continue
    }
    lassign $input_times in_slow in_fast
    lassign $output_times out_slow out_fast
    set delay_slow [expr {$out_slow - $in_slow}]
    set delay_fast [expr {$out_fast - $in_fast}]
    foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || !([string match BUF* $master] || [string match ICG* $master])
          || [lsearch -exact $refused [[$iterm getInst] getName]] >= 0} {
        continue
      }
      set slow {}
      set fast {}
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          foreach register [tree_registers [$output getNet]] {
            if {[dict exists $register_arrivals $register]} {
              lassign [dict get $register_arrivals $register] register_slow register_fast
              lappend slow $register_slow
              lappend fast $register_fast
            }
          }
        }
      }
      if {![llength $slow]} {
        continue
      }
      set late_slow [expr {[mean $slow] - $mean_slow - $delay_slow / 2}]
      set late_fast [expr {[mean $fast] - $mean_fast - $delay_fast / 2}]
      if {$late_slow > 0 && $late_fast > 0
          && [tcl::mathfunc::min {*}$slow] - $delay_slow >= $first_slow
          && [tcl::mathfunc::min {*}$fast] - $delay_fast >= $first_fast
          && ($best eq "" || $late_slow > [lindex $best 0])} {
        set best [list $late_slow $iterm $input [llength $slow] $delay_slow]
      }
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best late iterm input count delay
  set previous [$iterm getNet]
  $iterm disconnect
  $iterm connect $input
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  if {[latest $arrivals 0] > [latest $register_arrivals 0] || [latest $arrivals 1] > [latest $register_arrivals 1]} {
    $iterm disconnect
    $iterm connect $previous
    estimate_parasitics -placement
    lappend refused [[$iterm getInst] getName]
    continue
  }
  set register_arrivals $arrivals
  puts [format "cts: %s moves up to %s, %d registers %.1f ps late at SS beyond half its driver's %.1f ps" \
    [[$iterm getInst] getName] [$input getName] $count $late $delay]
  incr hoisted
}
puts "cts: $hoisted late branches moved up the tree"

# A buffer for clock subtrees of the level's own
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
proc clock_buffer {name x y loads {master ""}} {
  if {$master eq ""} {
    set master $::buffer_master
  } else {
    set master [[ord::get_db] findMaster $master]
  }
  set buffer [odb::dbInst_create $::block $master ${name}_buffer]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

# Hang a subtree on the register tree: of the tree's nets, stepping down from the port, each
# timed at a buffer that it feeds within reach of the subtree's root (a tree buffer or one of
# the delay buffers that balance the tree), take the one that brings the sinks nearest their
# target arrival at FF. Where fewer nets than the level's choices have a buffer within reach,
# the reach doubles. The subtree's own delay is measured from its root, and the choice is made
# twice, since the tap moves the root's input wire.
proc hang_subtree {root_input sinks target} {
  set root [$root_input getInst]
  lassign [$root getLocation] root_x root_y
  set candidates {}
  set nets [list $::clock_net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [string match *_clock_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
      lassign [$inst getLocation] x y
      lappend candidates [list $i [expr {hypot($x - $root_x, $y - $root_y) / $::dbu}] $iterm]
    }
  }
  set tappable [llength [lsort -unique [lmap candidate $candidates {lindex $candidate 0}]]]
  set choices [expr {min($::macro_tap_choices($::level), $tappable)}]
  set taps {}
  for {set reach $::macro_tap_reach_um} {[llength $taps] < $choices} {set reach [expr {2 * $reach}]} {
    set taps {}
    set tapped {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate net_index distance iterm
      if {$distance <= $reach && [lsearch -exact $tapped $net_index] < 0} {
        lappend tapped $net_index
        lappend taps [list [lindex $nets $net_index] [fast_arrival [sta_pin $iterm]]]
      }
    }
  }
  if {![llength $taps]} {
    set loads [lmap iterm [$::clock_net getITerms] {[[$iterm getInst] getMaster] getName}]
    error "cts: no buffer of the register tree to hang [$root getName] on; [$::clock_net getName] feeds [lsort -unique $loads]"
  }
  puts [format "cts: %d taps within %.0f um of %s" [llength $taps] [expr {$reach / 2}] [$root getName]]
  if {[$root_input getNet] eq "NULL"} {
    $root_input connect $::clock_net
    estimate_parasitics -placement
  }
  for {set round 0} {$round < 2} {incr round} {
    set sink_arrival [mean [lmap sink $sinks {fast_arrival [sta_pin $sink]}]]
    set delay [expr {$sink_arrival - [fast_arrival [sta_pin $root_input]]}]
    set best {}
    foreach tap $taps {
      lassign $tap net arrival
      set miss [expr {abs($arrival + $delay - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net]
      }
    }
    $root_input disconnect
    $root_input connect [lindex $best 1]
    estimate_parasitics -placement
  }
  set arrivals [lmap sink $sinks {fast_arrival [sta_pin $sink]}]
  puts [format "cts: %d sinks at %.1f to %.1f ps at FF for a target of %.1f, from %s" [llength $sinks] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target [[$root_input getNet] getName]]
}

# Mean arrival at FF at the registers that launch into an instance
proc launch_arrival {inst} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[sta::object_type $start] eq "Pin"} {
      lappend arrivals {*}[fast_arrival $start]
    }
  }
  mean $arrivals
}

# The level's own clocks for its macros and blocks
source flow/$level/macro_clock.tcl

set handle [open $out/reports/cts_macro_clocks.txt w]
puts $handle "instance launch_arrival_ff_ps clock_arrival_ff_ps"
foreach iterm [concat $macro_clock_pins $block_clock_pins] {
  set inst [$iterm getInst]
  puts $handle [format "%s %.1f %.1f" [$inst getName] [launch_arrival $inst] [fast_arrival [sta_pin $iterm]]]
}
close $handle

# Port budgets follow the built tree through the mean arrival.
read_mode_constraints func 1
estimate_parasitics -placement
report_stage cts_built
append_figures cts_built TT

# The tree before repair, so that repair can be tried again without building it: at the top
# it takes about 13 minutes.
write_db $out/cts_tree.odb

# The mode pins are constant in every mode, and repair passes over constant nets, so their nets
# are repaired with the constants lifted.
if {$buffer_every_port($level)} {
  unset_case_analysis [get_ports {test_mode mbist_mode}]
}
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_slew_margin_pct
if {$buffer_every_port($level)} {
  set_case_analysis 0 [get_ports {test_mode mbist_mode}]
}
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin_ps {*}$setup_repair_args
repair_mode_hold func
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
append_figures cts TT
write_db $out/cts_func.odb
