# Scan chains stitched by location, sourced after global placement.
# The flops are cut into one strip per chain of equal count along the edge that holds the scan
# pins. Each chain runs away from that edge through one half of its strip and comes back
# through the other, in rows that alternate direction, so that both ends lie near the pins.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_chains(acl_slice) 8
set scan_chains(acl_top) 12
set chain_count $scan_chains($level)
set scan_out_buffer BUFx2_ASAP7_75t_R

# A chain may pass through a synchronizer's first stage but must not end on it, or the
# metastable value would reach a scan output.
set synchronizer_first_stage {*_sync.stage1$*}

set scan_enable [[$block findBTerm scan_en] getNet]

# clock gates open in shift
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SE] getNet] ne $scan_enable} {
    error "scan: clock gate [$inst getName] has SE off scan_en"
  }
  incr gates
}

# the ports and cells that a clock net comes from, through gates, muxes and buffers
proc clock_sources {net} {
  global clock_source_cache
  set name [$net getName]
  if {[info exists clock_source_cache($name)]} {
    return $clock_source_cache($name)
  }
  set clock_source_cache($name) {}
  set sources {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend sources [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match *DFF* $master]} {
      lappend sources "register [$inst getName]"
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
        continue
      }
      # a clock gate passes only its clock
      if {[string match ICG* $master] && [[$input getMTerm] getName] ne "CLK"} {
        continue
      }
      lappend sources {*}[clock_sources [$input getNet]]
    }
  }
  set clock_source_cache($name) [lsort -unique $sources]
  return $clock_source_cache($name)
}

# scan flops and their centres
set flops {}
set through_mux 0
set behind_mux [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "scan: [$inst getName] is not placed"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan: [$inst getName] already has SI connected"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set sources [expr {$clock_net eq "NULL" ? {} : [clock_sources $clock_net]}]
  if {"clk" ni $sources} {
    error "scan: [$inst getName] is clocked from [expr {[llength $sources] ? [join $sources {, }] : {nothing}}], not clk"
  }
  # APB registers reach clk through the test clock mux, which selects it in test mode
  if {"pclk" in $sources} {
    incr through_mux
    dict set behind_mux $inst 1
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: $flop_count scan flops for $chain_count chains"
}

# The scan pins sit on one edge. Along is the coordinate parallel to it, depth the distance from it.
set die [$block getDieArea]
set pin_box [[$block findBTerm "scan_in\[0\]"] getBBox]
set distances [dict create \
  west [expr {[$pin_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pin_box xMax]}] \
  south [expr {[$pin_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pin_box yMax]}]]
set pin_edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

proc along_depth {x y} {
  global pin_edge die
  switch -- $pin_edge {
    west {return [list $y [expr {$x - [$die xMin]}]]}
    east {return [list $y [expr {[$die xMax] - $x}]]}
    south {return [list $x [expr {$y - [$die yMin]}]]}
    north {return [list $x [expr {[$die yMax] - $y}]]}
  }
}

proc port_along {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set box [$bterm getBBox]
  return [lindex [along_depth [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] 0]
}

set placed {}
foreach flop $flops {
  lassign $flop inst x y
  lappend placed [list $inst {*}[along_depth $x $y] $x $y]
}

# Rows across a half strip, alternating in direction, taken in order of depth. The row pitch
# follows the usual estimate for a serpentine tour of scattered points.
proc serpentine {members descending} {
  if {![llength $members]} {
    return {}
  }
  set alongs [lmap member $members {lindex $member 1}]
  set depths [lmap member $members {lindex $member 2}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$alongs] - [tcl::mathfunc::min {*}$alongs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$depths] - [tcl::mathfunc::min {*}$depths])}]
  set pitch [expr {max(1000, sqrt(3.0 * $width * $height / [llength $members]))}]
  set keyed {}
  foreach member $members {
    set row [expr {int([lindex $member 2] / $pitch)}]
    if {$descending} {
      set row [expr {-$row}]
    }
    set along [lindex $member 1]
    lappend keyed [list $row [expr {$row % 2 ? -$along : $along}] $member]
  }
  return [lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {lindex $entry 2}]
}

# strips of equal count, the first ones one longer
set by_along [lsort -index 1 -integer $placed]
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set strips {}
set start 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
  set size [expr {$base + ($strip < $extra)}]
  lappend strips [lrange $by_along $start [expr {$start + $size - 1}]]
  incr start $size
}

# chains take the strips in the order of their pins along the edge
set chain_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_order [list $chain [expr {([port_along "scan_in\[$chain\]"] + [port_along "scan_out\[$chain\]"]) / 2}]]
}
set chain_order [lmap entry [lsort -index 1 -real $chain_order] {lindex $entry 0}]

proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_QN"]
    $iterm connect $net
  }
  return $net
}

proc wire_length {from_x from_y to_x to_y} {
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

set report [open $out/reports/scan_chains.txt w]
set lengths {}
set moved_ends 0
set total_wire 0.0
foreach chain $chain_order strip $strips {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"

  # out through the half nearer scan_in, back through the other
  set sorted [lsort -index 1 -integer $strip]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  if {[port_along $scan_in] <= [port_along $scan_out]} {
    set order [concat [serpentine $low 0] [serpentine $high 1]]
  } else {
    set order [concat [serpentine $high 0] [serpentine $low 1]]
  }

  # Flops behind the test clock mux follow each other where the first of them stands. In shift
  # their tree and the register tree differ by up to 120 ps, and each link between the trees
  # took a chain of hold buffers (run 060).
  set first_behind -1
  set behind {}
  set rest {}
  foreach member $order {
    if {[dict exists $behind_mux [lindex $member 0]]} {
      if {$first_behind < 0} {
        set first_behind [llength $rest]
      }
      lappend behind $member
    } else {
      lappend rest $member
    }
  }
  if {$first_behind >= 0} {
    set order [linsert $rest $first_behind {*}$behind]
  }

  # no chain ends on a synchronizer's first stage
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $synchronizer_first_stage [[lindex $order $index 0] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: chain $chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    incr moved_ends
  }

  # scan_in to the first SI, each QN to the next SI
  set bterm [$block findBTerm $scan_in]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $bterm connect $net
  }
  set pin_box [$bterm getBBox]
  set previous_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set previous_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set wire 0
  foreach member $order {
    lassign $member inst along depth x y
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    incr wire [wire_length $previous_x $previous_y $x $y]
    set previous_x $x
    set previous_y $y
  }

  # The last QN drives scan_out through the buffer that held the tie-low, moved beside the
  # flop so that the flop's own net stays short.
  set bterm [$block findBTerm $scan_out]
  set port_net [$bterm getNet]
  set driver NULL
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "scan: $scan_out has no driver to replace"
  }
  set driver_master [[$driver getMaster] getName]
  if {[string match TIELO* $driver_master]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
  } elseif {[string match BUF* $driver_master]} {
    set buffer $driver
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    set tied 0
    if {$tie_net ne "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      error "scan: $scan_out is driven by [$driver getName], which is not tied low"
    }
  } else {
    error "scan: $scan_out is driven by [$driver getName] ($driver_master), not a tie-low"
  }
  [$buffer findITerm A] connect $net
  set buffer_x [expr {$x - [[$buffer getMaster] getWidth] / 2}]
  set buffer_y [expr {$y - [[$buffer getMaster] getHeight] / 2}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  incr wire [wire_length $x $y [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}] \
    [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2}]]

  set length [llength $order]
  lappend lengths $length
  set total_wire [expr {$total_wire + double($wire) / $dbu}]
  puts $report [format "chain %d %s %s %d flops %.0f um" $chain $scan_in $scan_out $length [expr {double($wire) / $dbu}]]
  set position 0
  foreach member $order {
    puts $report "  $chain [incr position] [[lindex $member 0] getName]"
  }
}
close $report

# tie cells and nets left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan: %d flops on %d chains of %d to %d, %.0f um of chain wire, scan pins on the %s edge" \
  $flop_count $chain_count $shortest $longest $total_wire $pin_edge]
puts "scan: $gates clock gates on scan_en, $through_mux flops clocked through the test clock mux,\
  $moved_ends chain ends moved off a synchronizer"
