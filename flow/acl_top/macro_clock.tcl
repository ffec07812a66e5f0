# Search macro clocks. Each field's level-3 and level-4 macros face each other across a channel
# with their clock pins at the channel's end, at the outer edge in the north row and at the
# spine in the south row. A buffer at that end of the channel drives a leaf buffer beside each
# pin, and each field's pair hangs on the register tree where it runs the advance ahead of the
# flops that launch into the two macros.

set pins_by_field [dict create]
foreach iterm $macro_clock_pins {
  if {![regexp {g_field\\?\[(\d)\\?\]} [[$iterm getInst] getName] -> field]} {
    error "cts: macro [[$iterm getInst] getName] names no field"
  }
  dict lappend pins_by_field $field $iterm
}

set row_height [expr {round(0.27 * $dbu)}]
set core [$block getCoreArea]
dict for {field iterms} $pins_by_field {
  set leaves {}
  set xs {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [$box xCenter]
    set macro_box [[$iterm getInst] getBBox]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
      set x [expr {$x - round(1.5 * $dbu)}]
    } else {
      set x [expr {$x + round(0.5 * $dbu)}]
    }
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 2 * $row_height)}]
    lappend leaves [clock_buffer macro_clock_leaf_${field}_[llength $leaves] $x $y [list $iterm]]
    lappend xs $x
  }
  set x [expr {round([mean $xs])}]
  set root [clock_buffer macro_clock_field_$field $x $y $leaves]
  set target [expr {[mean [lmap iterm $iterms {launch_arrival [$iterm getInst]}]] - $macro_clock_advance_ps($level)}]
  hang_subtree $root $iterms $target
}

# Clock gates. The builder puts the top's clock gates on the tree of the slices and balances
# them against the slices' insertion delay, so the registers behind them came out about 150 ps
# after the ungated registers at SS, and the paths from them missed setup by up to 120 ps.
# Each gate now hangs on the register tree where its registers meet the mean arrival of the
# ungated registers at FF.
proc gated_registers {gate} {
  set registers {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend registers $iterm
      }
    }
  }
  return $registers
}

set gates {}
set gated [dict create]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set registers [gated_registers $inst]
    lappend gates [list $inst $registers]
    foreach iterm $registers {
      dict set gated [[$iterm getInst] getName] 1
    }
  }
}
set ungated {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [get_cells -of_objects $pin]]
  if {![dict exists $gated $name]} {
    set arrival [fast_arrival $pin]
    if {$arrival ne ""} {
      lappend ungated $arrival
    }
  }
}
set target [mean $ungated]
puts [format "cts: %d ungated registers at %.1f ps at FF on average; %d clock gates" \
  [llength $ungated] $target [llength $gates]]

# The tree's buffers are timed once, and each gate's own delay from its clock pin to its
# registers once, before any gate moves; timing all 86 gates one by one took half an hour.
# A gate joins only a net whose driver lies within reach too and which has few loads: joined
# to long upper nets of the tree, some gates saw a 350 ps edge and 100 ps of wire at SS.
set taps {}
set nets [list $clock_net]
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
        || [string match *_clock_* [$inst getName]]} {
      continue
    }
    lappend nets [[$inst findITerm Y] getNet]
    set net [lindex $nets $i]
    set driver [$net getFirstOutput]
    set arrival [fast_arrival [sta_pin $iterm]]
    if {$arrival ne "" && $driver ne "NULL" && [llength [$net getITerms]] <= $gate_tap_loads} {
      lappend taps [concat $net [$inst getLocation] [[$driver getInst] getLocation] $arrival]
    }
  }
}
set moves {}
foreach gate $gates {
  lassign $gate inst registers
  if {![llength $registers]} {
    continue
  }
  # gates of the APB clock have no arrival of clk and stay where they are
  set clock_pin [$inst findITerm CLK]
  set clock_arrival [fast_arrival [sta_pin $clock_pin]]
  set arrivals [lsearch -all -inline -not -exact [lmap iterm $registers {fast_arrival [sta_pin $iterm]}] ""]
  if {$clock_arrival eq "" || ![llength $arrivals]} {
    continue
  }
  set delay [expr {[mean $arrivals] - $clock_arrival}]
  lassign [$inst getLocation] gate_x gate_y
  set best {}
  for {set reach $macro_tap_reach_um} {![llength $best]} {set reach [expr {2 * $reach}]} {
    foreach tap $taps {
      lassign $tap net x y driver_x driver_y arrival
      if {hypot($x - $gate_x, $y - $gate_y) / $dbu > $reach
          || hypot($driver_x - $gate_x, $driver_y - $gate_y) / $dbu > $reach} {
        continue
      }
      set miss [expr {abs($arrival + $delay - $target)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net]
      }
    }
  }
  lappend moves [list $clock_pin [lindex $best 1] [lindex $best 0]]
}
foreach move $moves {
  lassign $move clock_pin net miss
  $clock_pin disconnect
  $clock_pin connect $net
}
estimate_parasitics -placement
set misses [lmap move $moves {lindex $move 2}]
puts [format "cts: %d clock gates hung again, expected within %.1f ps of the target at FF" \
  [llength $moves] [tcl::mathfunc::max {*}$misses]]

# buffers of the old gate branches that now drive nothing
set removed 0
for {set found 1} {$found} {} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] ne "CLOCK"} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts "cts: $removed clock buffers left without loads removed"
estimate_parasitics -placement
