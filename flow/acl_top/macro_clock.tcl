# The spine. The slices and the spine flops east of the search region are off the builder's
# tree: its H-tree spanned the whole strip for the 345 spine flops and put every register of the
# search region behind long branches. The result flops at the east edge must be clocked with
# the search region's registers, and a buffered line reaches them about 300 ps after the port
# at FF, so the whole tree is balanced to the latest subtree instead of to the builder's. A
# trunk runs east along the spine from the port, and each leaf cluster of spine flops hangs on
# the trunk net driven by the nearest trunk buffer west of it. Each facing pair of slice clock
# pins gets a line of its own, whose buffers drive nothing else, since taps slowed the shared
# trunk by half. The latest subtree sets the target. The search region's tree and each cluster
# then get buffers ahead of their roots until they reach it, and each slice line until its pins
# reach the target less the slice's insertion delay, which the slice's timing views give as the
# mean of its shortest and longest clock paths. The leaves of the result registers follow the
# key registers instead, since sign-off holds both within one port skew limit.
#
# Arrivals are balanced on their mean over the slow and the fast corner. The lines' wire delay
# does not grow from FF to SS as the buffers' does: balanced at FF alone, the spine flops at the
# east end came 76 ps ahead of the search region at SS.

set core [$block getCoreArea]

# insertion delay of a hardened block, in ps, from its timing views at SS and FF
proc block_insertion {master} {
  set paths {}
  foreach corner {SS FF} {
    set handle [open $::build/$master/views/${master}_$corner.lib]
    set text [read $handle]
    close $handle
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] \
        {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
      if {![regexp $pattern $text -> value]} {
        error "cts: the $corner view of $master gives no ${kind}_clock_tree_path"
      }
      lappend paths $value
    }
  }
  mean $paths
}

# clock arrival at a pin, the mean of SS and FF, in ps; empty where no clock arrives
proc balance_arrival {pin} {
  sta::worst_slack_cmd max
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk SS] || ![dict exists $arrivals clk FF]} {
    return ""
  }
  expr {([dict get $arrivals clk SS] + [dict get $arrivals clk FF]) * 0.5e12}
}

# mean balance arrival of those sinks that clk reaches, in ps
proc mean_arrival {sinks} {
  set arrivals {}
  foreach sink $sinks {
    lappend arrivals {*}[balance_arrival [sta_pin $sink]]
  }
  if {![llength $arrivals]} {
    error "cts: no clock arrival at [llength $sinks] sinks"
  }
  mean $arrivals
}

# Buffers ahead of the given root inputs, all placed at the first of them
proc add_delay {name root_inputs count} {
  set net [[lindex $root_inputs 0] getNet]
  lassign [[[lindex $root_inputs 0] getInst] getLocation] x y
  foreach input $root_inputs {
    $input disconnect
  }
  for {set i 0} {$i < $count} {incr i} {
    set root_inputs [list [clock_buffer ${name}_delay_[incr ::delay_count($name)] $x $y $root_inputs \
      $::clock_delay_buffer]]
  }
  [lindex $root_inputs 0] connect $net
  return [lindex $root_inputs 0]
}

# Subtrees {name root_inputs sinks offset} get buffers ahead of their roots until the sinks'
# mean arrival plus the offset reaches the target to within half a buffer's delay. All
# subtrees are padded at once, since each timing update takes most of a minute at the top, and
# all gaps are read first: a net whose loads change loses its parasitics until the next
# estimate, and the trunk then read 300 ps early.
proc pad_to_target {subtrees target step} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set gaps [lmap subtree $subtrees {
      lassign $subtree name roots sinks offset
      expr {$target - $offset - [mean_arrival $sinks]}
    }]
    set padded {}
    set short 0
    foreach subtree $subtrees gap $gaps {
      lassign $subtree name roots sinks offset
      if {$gap > max($step / 2, 1.0)} {
        set roots [list [add_delay $name $roots [expr {max(1, round($gap / $step))}]]]
        incr short
      }
      lappend padded [list $name $roots $sinks $offset]
    }
    set subtrees $padded
    if {!$short} {
      break
    }
    estimate_parasitics -placement
  }
  foreach subtree $subtrees {
    lassign $subtree name roots sinks offset
    set count [expr {[info exists ::delay_count($name)] ? $::delay_count($name) : 0}]
    puts [format "cts: %s at %.1f ps for a target of %.1f, %d delay buffers" $name \
      [expr {[mean_arrival $sinks] + $offset}] $target $count]
  }
}

# trunk along the spine's centre line, between the facing slice pins
set spine_y [expr {round([mean [lmap iterm $block_clock_pins {[$iterm getBBox] yCenter}]])}]
set trunk_x0 [expr {[$core xMin] + round(2 * $dbu)}]
set trunk_x1 [tcl::mathfunc::max \
  {*}[lmap iterm $spine_clock_pins {lindex [[$iterm getInst] getLocation] 0}] \
  {*}[lmap iterm $block_clock_pins {[$iterm getBBox] xCenter}]]
set stations [expr {int(ceil(double($trunk_x1 - $trunk_x0) / ($block_trunk_pitch_um * $dbu)))}]
set trunk_step [expr {double($trunk_x1 - $trunk_x0) / $stations}]
set trunk_inputs {}
set node ""
for {set i $stations} {$i >= 0} {incr i -1} {
  set buffer [odb::dbInst_create $block $buffer_master spine_trunk_$i]
  $buffer setLocation [expr {$trunk_x0 + round($trunk_step * $i)}] $spine_y
  $buffer setPlacementStatus PLACED
  if {$node ne ""} {
    set net [odb::dbNet_create $block spine_trunk_net_$i]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $node connect $net
  }
  set node [$buffer findITerm A]
  set trunk_inputs [linsert $trunk_inputs 0 $node]
}
set west_roots [lmap iterm [$clock_net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
$node connect $clock_net
puts [format "cts: spine trunk of %d buffers from x %.1f to %.1f um" [expr {$stations + 1}] \
  [expr {$trunk_x0 / double($dbu)}] [expr {$trunk_x1 / double($dbu)}]]

# the trunk net driven by the nearest trunk buffer west of x
proc trunk_tap {x} {
  set station [expr {max(0, int(floor(($x - $::trunk_x0) / $::trunk_step)))}]
  set station [expr {min($::stations, $station + 1)}]
  [lindex $::trunk_inputs $station] getNet
}

# slice pairs and spine flop clusters on the trunk
set subtrees {}
set pins_by_x [dict create]
foreach iterm $block_clock_pins {
  dict lappend pins_by_x [[$iterm getBBox] xCenter] $iterm
}
set pair 0
foreach x [lsort -integer [dict keys $pins_by_x]] {
  set iterms [dict get $pins_by_x $x]
  set y [expr {round([mean [lmap iterm $iterms {[$iterm getBBox] yCenter}]])}]
  set node [clock_buffer block_clock_leaf_$pair $x $y $iterms]
  set count [expr {int(ceil(double($x - $trunk_x0) / ($block_trunk_pitch_um * $dbu)))}]
  for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
    set node [clock_buffer block_clock_line_${pair}_$i [expr {$trunk_x0 + round(($x - $trunk_x0) * double($i) / $count)}] \
      $y [list $node]]
  }
  $node connect $clock_net
  set insertion [mean [lmap iterm $iterms {block_insertion [[[$iterm getInst] getMaster] getName]}]]
  lappend subtrees [list block_clock_line_$pair [list $node] $iterms $insertion]
  incr pair
}

set cluster {}
set clusters {}
foreach iterm [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}}}} $spine_clock_pins] {
  set x [lindex [[$iterm getInst] getLocation] 0]
  if {[llength $cluster] && ([llength $cluster] >= $clock_cluster_size
      || $x - [lindex [[[lindex $cluster 0] getInst] getLocation] 0] > $clock_cluster_diameter_um * $dbu)} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $iterm
}
if {[llength $cluster]} {
  lappend clusters $cluster
}
# the flops that drive the given output ports, or that the given input ports drive, through
# buffers and inverters
proc port_flops {pattern} {
  set flops [dict create]
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$bterm getNet]]
    for {set i 0} {$i < [llength $nets]} {incr i} {
      set net [lindex $nets $i]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$bterm getIoType] eq "OUTPUT" ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        if {[string match *DF* $master]} {
          dict set flops [$inst getName] $inst
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
          foreach pin [$inst getITerms] {
            if {[$pin getNet] ne "NULL" && [$pin getNet] ne $net && ([$pin isInputSignal] || [$pin isOutputSignal])} {
              lappend nets [$pin getNet]
            }
          }
        }
      }
    }
  }
  dict values $flops
}

# Leaves that clock result registers are kept apart and balanced later against the key
# registers, with which sign-off holds them within its port skew limit.
set result_flops [lmap inst [port_flops res_*] {$inst getName}]
set result_leaves {}
set index 0
foreach cluster $clusters {
  set x [expr {round([mean [lmap iterm $cluster {lindex [[$iterm getInst] getLocation] 0}]])}]
  set y [expr {round([mean [lmap iterm $cluster {lindex [[$iterm getInst] getLocation] 1}]])}]
  set leaf [clock_buffer spine_clock_leaf_$index $x $y $cluster]
  $leaf connect [trunk_tap $x]
  set results [llength [lmap iterm $cluster {
    if {[lsearch -exact $result_flops [[$iterm getInst] getName]] >= 0} {set iterm} else continue
  }]]
  if {$results} {
    lappend result_leaves [list spine_clock_leaf_$index [list $leaf] $cluster $result_clock_lead_ps]
  } else {
    lappend subtrees [list spine_clock_leaf_$index [list $leaf] $cluster [expr {-$spine_clock_lag_ps}]]
  }
  incr index
}
puts "cts: [llength $result_flops] result registers on [llength $result_leaves] spine leaves"
estimate_parasitics -placement

# the common target: the latest register, in the slices or on the spine
set west_sinks {}
foreach inst [$block getInsts] {
  if {[string match *DF* [[$inst getMaster] getName]]
      && [lindex [$inst getLocation] 0] <= $spine_split_x_um($level) * $dbu} {
    lappend west_sinks [$inst findITerm CLK]
  }
}
set west_sinks [lmap {sink skip1 skip2 skip3 skip4} $west_sinks {set sink}]
set target [mean_arrival $west_sinks]
puts [format "cts: search region registers at %.1f ps" $target]
foreach subtree $subtrees {
  lassign $subtree name leaf sinks insertion
  set arrival [expr {[mean_arrival $sinks] + $insertion}]
  puts [format "cts: %s at %.1f ps on the trunk" $name $arrival]
  set target [expr {max($target, $arrival)}]
}

# one delay buffer measured on the search region's tree, then everything at once
set before [mean_arrival $west_sinks]
set west_root [add_delay search_region $west_roots 1]
estimate_parasitics -placement
set delay_step [expr {[mean_arrival $west_sinks] - $before}]
puts [format "cts: a delay buffer adds %.1f ps" $delay_step]
pad_to_target [concat [list [list search_region [list $west_root] $west_sinks 0.0]] $subtrees] $target $delay_step

# The trunk's last buffer marks a tap only: without loads it goes.
foreach inst [$block getInsts] {
  if {[string match spine_trunk_* [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
    odb::dbInst_destroy $inst
  }
}
estimate_parasitics -placement

# APB clock in scan test. In test mode the clock mux gives the APB registers clk, and the scan
# and capture paths between them and the core registers are timed with hold at 10 ns. The
# builder put the mux's clk input behind 20 delay buffers of its own, 420 ps after the core
# registers at FF, and hold repair in shift mode then added 6,704 buffers (run 046). The input
# is hung again where the APB registers come out at the search region's mean arrival.
set apb_sinks {}
foreach pin [all_registers -clock pclk -clock_pins] {
  lappend apb_sinks [sta::sta_to_db_pin $pin]
}
set core_arrivals {}
foreach sink $west_sinks {
  lappend core_arrivals {*}[fast_arrival [sta_pin $sink]]
}
set apb_target [mean $core_arrivals]

set apb_driver [[[$block findNet apb_clk] getFirstOutput] getInst]
# Found in func, where clk stops at the mux: a buffer behind it would carry clk only in test mode.
set mux_inputs {}
set gates [list $apb_driver]
for {set depth 0} {$depth < 3} {incr depth} {
  set upstream {}
  foreach gate $gates {
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[$net getFirstOutput] getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        if {[llength [fast_arrival [sta_pin $iterm]]]} {
          lappend mux_inputs $iterm
        }
      } else {
        lappend upstream $driver
      }
    }
  }
  set gates $upstream
}
if {[llength $mux_inputs] != 1} {
  error "cts: [llength $mux_inputs] clk inputs found ahead of apb_clk, expected one"
}
set mux_input [lindex $mux_inputs 0]

# the builder's buffers that drive only this input go with it
set chain {}
set net [$mux_input getNet]
while {[llength [$net getITerms]] == 2 && [$net getFirstOutput] ne "NULL"} {
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    break
  }
  lappend chain $driver
  set net [[$driver findITerm A] getNet]
}
$mux_input disconnect
foreach buffer $chain {
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}
puts "cts: [llength $chain] buffers removed ahead of the clock mux, [llength $apb_sinks] APB registers"
set_case_analysis 1 [get_ports test_mode]
hang_subtree $mux_input $apb_sinks $apb_target
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement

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

# Result registers. The main padding counts every buffer at the 29.6 ps of the first one ahead
# of the search region's tree, where one ahead of a leaf adds about 16 ps, so it leaves subtrees
# up to 28 ps short of the target, and the key registers and the result registers short by
# different amounts. Run 063 put the result registers up to 41 ps after the key registers on the
# mean of SS and FF, and res_error missed the 44.4 ps port skew limit at FF by 6.1 ps. The
# result leaves are therefore padded to the key registers' own mean arrival, with a delay step
# measured at a result leaf. The budgets of release 1.1 were derived with the rest of the tree
# as it is, so that stays. This comes last, since the APB clock and the search macro subtrees
# load the search region's tree and made the key registers 17 ps later than before them.
if {![llength $result_leaves]} {
  error "cts: no spine leaf clocks a result register"
}
set key_sinks [lmap inst [port_flops key_*] {$inst findITerm CLK}]
set key_arrival [mean_arrival $key_sinks]
# The buffer that measures the step comes out again, and pad_to_target counts afresh.
lassign [lindex $result_leaves 0] name roots sinks
set before [mean_arrival $sinks]
set probe [add_delay $name $roots 1]
estimate_parasitics -placement
set leaf_step [expr {[mean_arrival $sinks] - $before}]
set trunk_net [$probe getNet]
set probe_buffer [$probe getInst]
set probe_net [[$probe_buffer findITerm Y] getNet]
foreach root $roots {
  $root disconnect
  $root connect $trunk_net
}
odb::dbInst_destroy $probe_buffer
odb::dbNet_destroy $probe_net
incr ::delay_count($name) -1
estimate_parasitics -placement
puts [format "cts: %d key registers at %.1f ps, a delay buffer ahead of a result leaf adds %.1f ps" \
  [llength $key_sinks] $key_arrival $leaf_step]
pad_to_target $result_leaves $key_arrival $leaf_step
