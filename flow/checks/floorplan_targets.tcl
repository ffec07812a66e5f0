# Holds one level's placed database and the flow settings to the floorplan and scan targets.
# LEVEL and PLACED name the level and its database (.odb, or .def with the kit's LEFs); the
# starting utilization is read from START, by default floorplan.odb beside PLACED. An item
# that cannot be measured fails.

source flow/settings/levels.tcl
source flow/settings/floorplan.tcl

set level $::env(LEVEL)
set placed $::env(PLACED)
if {[info exists ::env(START)]} {
  set start $::env(START)
} else {
  set start [file join [file dirname $placed] floorplan.odb]
}

# targets from the specification
set target_utilization 0.54
set utilization_tolerance 0.01
set channel_limit_um 12.0
set chain_limit 600
set chain_balance 0.10
set slices 4
set slice_chains 8
set top_chains 12
set top_layers [dict create acl_slice M6 acl_top M7]
set supply_layers [dict create acl_slice M6 acl_top M9]
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
set slvt_limit 0.32

set failures 0

proc result {item passed text} {
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr ::failures
  }
}

proc layer_rank {name} {
  return [lsearch -exact $::layer_order $name]
}

proc open_design {path} {
  if {[string match *.def $path]} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    set db [odb::dbDatabase_create]
    set lefs [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
      $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
      $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_64x256.lef]
    foreach block $::blocks($::level) {
      lappend lefs build/$block/views/$block.lef
    }
    foreach lef $lefs {
      if {![file exists $lef]} {
        error "no LEF $lef to read $path with"
      }
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  return [$chip getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}}]
}

# starting utilization of a slice: synthesized cells after scan replacement and macros over the core
proc check_utilization {} {
  global start level utilization target_utilization utilization_tolerance
  if {$level ne "acl_slice"} {
    return
  }
  result utilization/setting [expr {abs($utilization - $target_utilization) < 1e-6}] \
    "flow setting $utilization, target $target_utilization"
  if {![file exists $start]} {
    result utilization/start 0 "no floorplan database $start to measure"
    return
  }
  set block [open_design $start]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
      continue
    }
    set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  if {$area == 0 || $core_area == 0} {
    result utilization/start 0 "no cells or no core in $start"
    return
  }
  set value [expr {$area / $core_area}]
  result utilization/start [expr {abs($value - $target_utilization) <= $utilization_tolerance}] \
    [format "%.1f%% (cells and macros %.0f um2, core %.0f um2), target %.0f%% within %.0f points" \
      [expr {100 * $value}] $area $core_area [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# no standard cell closer to a macro than the keep-out
proc check_keepouts {block} {
  global macro_halo_um
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } elseif {[$inst getPlacementStatus] ne "NONE"} {
      lappend cells $inst
    }
  }
  if {![llength $macros] || ![llength $cells]} {
    result keepout 0 "[llength $macros] macros and [llength $cells] placed cells: nothing to measure"
    return
  }
  set halo [expr {round($macro_halo_um * [$block getDbUnitsPerMicron])}]
  set inside 0
  set example ""
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
      set other [$cell getBBox]
      if {[$other xMin] < $x1 && [$other xMax] > $x0 && [$other yMin] < $y1 && [$other yMax] > $y0} {
        incr inside
        if {$example eq ""} {
          set example ", such as [$cell getName] by [$macro getName]"
        }
      }
    }
  }
  result keepout [expr {$inside == 0}] \
    "$inside cells within the ${macro_halo_um} um keep-out of [llength $macros] macros$example"
}

# the edge that a pin's shapes touch: west, east, south, north, or inside
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } elseif {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } else {
        lappend edges inside
      }
    }
  }
  return [lsort -unique $edges]
}

proc expected_edge {name} {
  global level
  if {$level eq "acl_slice"} {
    return south
  }
  if {[string match res_* $name]} {
    return east
  }
  return west
}

proc check_pins {block} {
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set name [$bterm getName]
    set edges [pin_edge $block $bterm]
    set wanted [expected_edge $name]
    if {$edges ne $wanted} {
      lappend wrong "$name on [expr {[llength $edges] ? [join $edges /] : {no shape}}] (wanted $wanted)"
    }
  }
  if {$count == 0} {
    result pins 0 "the design has no signal pins"
    return
  }
  set text "$count signal pins, [llength $wrong] off their edge"
  if {[llength $wrong]} {
    append text ": [join [lrange $wrong 0 4] {, }]"
  }
  result pins [expr {![llength $wrong]}] $text
}

# Bitmap and search macros stand in R0 or MY. Slices above the spine stand in R0, those below in MX.
proc check_orientations {block} {
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set count 0
  set wrong {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    incr count
    set orient [$inst getOrient]
    if {[$master getName] eq "acl_slice"} {
      set box [$inst getBBox]
      set wanted [expr {([$box yMin] + [$box yMax]) / 2.0 > $middle ? "R0" : "MX"}]
      if {$orient ne $wanted} {
        lappend wrong "[$inst getName] $orient (wanted $wanted)"
      }
    } elseif {$orient ni {R0 MY}} {
      lappend wrong "[$inst getName] $orient (wanted R0 or MY)"
    }
  }
  if {$count == 0} {
    result orientation 0 "no macros to measure"
    return
  }
  result orientation [expr {![llength $wrong]}] "$count macros, [llength $wrong] turned wrongly[expr {[llength $wrong] ? ": [join [lrange $wrong 0 4] {, }]" : ""}]"
}

# the spine between the north and south slices, and the gap between the two pairs
proc check_channels {block} {
  global level slices channel_limit_um
  if {$level ne "acl_top"} {
    return
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "acl_slice"} {
      lappend boxes [list [$inst getName] [$inst getBBox]]
    }
  }
  if {[llength $boxes] != $slices} {
    result channels 0 "[llength $boxes] slices placed, $slices expected: the channels cannot be measured"
    return
  }
  set widest 0.0
  set gaps 0
  set text {}
  foreach first $boxes {
    lassign $first name a
    set nearest {}
    foreach second $boxes {
      lassign $second other b
      if {$other eq $name} {
        continue
      }
      # side by side: the rows overlap; stacked: the columns overlap
      if {[$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] && [$b xMin] >= [$a xMax]} {
        lappend nearest [list [microns $block [expr {[$b xMin] - [$a xMax]}]] "$name to $other"]
      }
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$b yMin] >= [$a yMax]} {
        lappend nearest [list [microns $block [expr {[$b yMin] - [$a yMax]}]] "$name to $other"]
      }
    }
    foreach gap $nearest {
      incr gaps
      lassign $gap width between
      lappend text [format "%s %.2f um" $between $width]
      set widest [expr {max($widest, $width)}]
    }
  }
  if {$gaps == 0} {
    result channels 0 "no two slices face each other: the channels cannot be measured"
    return
  }
  result channels [expr {$widest <= $channel_limit_um}] \
    [format "widest %.2f um of %d (limit %.0f um): %s" $widest $gaps $channel_limit_um [join $text {, }]]
}

# routing layers in the flow settings, and in the database's pins and supply wires
proc check_layers {block} {
  global level signal_layers clock_layers top_layer top_layers supply_layers
  set wanted [dict get $top_layers $level]
  set settings [list $top_layer($level) [lindex [split $signal_layers($level) -] end] \
    [lindex [split $clock_layers($level) -] end]]
  set highest_setting [lindex [lsort -command {apply {{a b} {expr {[layer_rank $a] - [layer_rank $b]}}}} $settings] end]
  result layers/setting [expr {[layer_rank $highest_setting] == [layer_rank $wanted]}] \
    "flow settings reach $highest_setting (top $top_layer($level), signals $signal_layers($level), clock $clock_layers($level)), target M1-$wanted"

  set highest_pin ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$highest_pin eq "" || [layer_rank $layer] > [layer_rank $highest_pin]} {
          set highest_pin $layer
        }
      }
    }
  }
  if {$highest_pin eq ""} {
    result layers/pins 0 "no signal pin shapes to measure"
  } else {
    result layers/pins [expr {[layer_rank $highest_pin] <= [layer_rank $wanted]}] \
      "signal pins reach $highest_pin, limit $wanted"
  }

  set supply_limit [dict get $supply_layers $level]
  set highest_supply ""
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$box getTechLayer] getName]
        }
        if {$highest_supply eq "" || [layer_rank $layer] > [layer_rank $highest_supply]} {
          set highest_supply $layer
        }
      }
    }
  }
  if {$highest_supply eq ""} {
    result layers/supply 0 "no supply wires to measure"
  } else {
    result layers/supply [expr {[layer_rank $highest_supply] <= [layer_rank $supply_limit]}] \
      "supply wires reach $highest_supply, limit $supply_limit"
  }
}

# Scan chains: from each scan_in through buffers to a scan flop's SI, and from its QN to the
# next SI, until a scan_out. At the top the slices' chains pass through their own pins.
proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}

# the chain ends that a net reaches through buffers and inverters: "flop INST", "port NAME"
# of a scan output, "pin INST/PIN" of a hardened block's scan input
proc chain_loads {net} {
  set found {}
  set waiting [list $net]
  set seen [dict create]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop [$inst getName]]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list pin [$inst getName]/$pin]
      } elseif {[is_repeater $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend waiting [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc flop_output {block name} {
  set iterm [[$block findInst $name] findITerm QN]
  return [$iterm getNet]
}

proc bit_of {name} {
  if {![regexp {\[(\d+)\]$} $name -> bit]} {
    return -1
  }
  return $bit
}

proc check_chains {block} {
  global level slices slice_chains top_chains chain_limit chain_balance
  set own [expr {$level eq "acl_slice" ? $slice_chains : $top_chains}]
  set scan_flops 0
  set other_flops {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
      incr scan_flops
    } elseif {[string match DFF* $name] && ![string match DFFASR* $name]} {
      lappend other_flops [$inst getName]
    }
  }
  result chains/flops [expr {$scan_flops > 0 && ![llength $other_flops]}] \
    "$scan_flops scan flops, [llength $other_flops] flops off the chains[expr {[llength $other_flops] ? " such as [lindex $other_flops 0]" : ""}]"

  set lengths {}
  set broken {}
  set on_chains 0
  set visited [dict create]
  for {set chain 0} {$chain < $own} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend broken "scan_in\[$chain\] is missing or open"
      continue
    }
    set length 0
    set net [$port getNet]
    set end ""
    while {1} {
      set loads [chain_loads $net]
      if {[llength $loads] != 1} {
        set end "[llength $loads] next stages after $length flops"
        break
      }
      lassign [lindex $loads 0] kind name
      if {$kind eq "port"} {
        set end $name
        break
      }
      if {$kind ne "flop" || [dict exists $visited $name]} {
        set end "$kind $name after $length flops"
        break
      }
      dict set visited $name 1
      incr length
      set net [flop_output $block $name]
      if {$net eq "NULL"} {
        set end "$name has no output net"
        break
      }
    }
    if {$end ne "scan_out\[$chain\]"} {
      lappend broken "chain $chain ends at $end"
      continue
    }
    lappend lengths $length
    incr on_chains $length
  }
  if {[llength $broken] || ![llength $lengths]} {
    result chains/stitched 0 "[llength $lengths] of $own chains traced: [join [lrange $broken 0 3] {; }]"
  } else {
    result chains/stitched [expr {$on_chains == $scan_flops}] "$own chains hold $on_chains of $scan_flops scan flops"
  }
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    result chains/length [expr {$longest <= $chain_limit}] "longest $longest flops, limit $chain_limit"
    result chains/balance [expr {$longest <= (1.0 + $chain_balance) * $shortest}] \
      [format "lengths %d to %d, within %.0f%% wanted" $shortest $longest [expr {100 * $chain_balance}]]
  } else {
    result chains/length 0 "no chain to measure"
    result chains/balance 0 "no chain to measure"
  }

  # the slices' chains, from their top ports to the slice pins and back
  if {$level eq "acl_top"} {
    set wrong {}
    for {set slice 0} {$slice < $slices} {incr slice} {
      for {set chain 0} {$chain < $slice_chains} {incr chain} {
        set port [expr {$own + $slice * $slice_chains + $chain}]
        set bterm [$block findBTerm "scan_in\[$port\]"]
        set loads [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? {} : [chain_loads [$bterm getNet]]}]
        if {$loads ne [list [list pin "u_slice$slice/scan_in\[$chain\]"]]} {
          lappend wrong "scan_in\[$port\] reaches [expr {[llength $loads] ? [join $loads {, }] : {nothing}}]"
        }
        set inst [$block findInst u_slice$slice]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm "scan_out\[$chain\]"]}]
        set loads [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? {} : [chain_loads [$iterm getNet]]}]
        if {$loads ne [list [list port "scan_out\[$port\]"]]} {
          lappend wrong "u_slice$slice/scan_out\[$chain\] reaches [expr {[llength $loads] ? [join $loads {, }] : {nothing}}]"
        }
      }
    }
    result chains/slices [expr {![llength $wrong]}] \
      "[expr {$slices * $slice_chains}] slice chains through the spine, [llength $wrong] misrouted[expr {[llength $wrong] ? ": [join [lrange $wrong 0 3] {; }]" : ""}]"
  }
}

# share of standard cells in SLVT, fill and taps aside
proc check_slvt {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    result vt/slvt 0 "no standard cells to count"
    return
  }
  set share [expr {double($slvt) / $cells}]
  result vt/slvt [expr {$share <= $::slvt_limit}] \
    [format "%d of %d cells in SLVT (%.1f%%), limit %.0f%%" $slvt $cells [expr {100 * $share}] [expr {100 * $::slvt_limit}]]
}

set placed_block [open_design $placed]
puts "floorplan targets of $level on $placed"
check_utilization
check_keepouts $placed_block
check_pins $placed_block
check_orientations $placed_block
check_channels $placed_block
check_layers $placed_block
check_chains $placed_block
check_slvt $placed_block

if {$failures} {
  puts "floorplan targets: $failures failed"
  exit 1
}
puts "floorplan targets: all met"
