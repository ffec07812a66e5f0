# Checks that stop the flow: constraints that match nothing, unconstrained endpoints,
# illegal macro placement and supplies that are not joined to the grid.
# Each writes its findings to reports/checks_STAGE.txt and fails the stage on any.

set check_findings {}

proc check_finding {text} {
  lappend ::check_findings $text
  puts "check: $text"
}

# read_constraints keeps the SDC's own messages in ::sdc_messages
proc check_constraints_match {} {
  foreach line [split $::sdc_messages "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
      check_finding "constraint: $line"
    }
  }
}

# Scan inputs with no net are not yet stitched and have no path at all.
proc check_constrained_endpoints {} {
  set block [ord::get_db_block]
  tee -quiet -variable report {check_setup -verbose -unconstrained_endpoints}
  set open_pins 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)/(\w+)$} $line -> inst_name pin_name]} {
      continue
    }
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $inst_name]
    }
    if {$inst ne "NULL" && [[$inst findITerm $pin_name] getNet] eq "NULL"} {
      incr open_pins
      continue
    }
    check_finding "unconstrained endpoint $inst_name/$pin_name"
  }
  if {$open_pins > 0} {
    puts "check: $open_pins unconnected inputs left out of the endpoint check"
  }
}

# A port without an input or output delay times as unconstrained (infinite slack) on the paths
# that it starts or ends, which OpenSTA's endpoint check does not list. False paths and
# constant ports have no path at all and pass.
proc check_constrained_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    if {[get_property $port direction] eq "output"} {
      set paths [find_timing_paths -to $port -unconstrained -path_delay max]
    } else {
      set paths [find_timing_paths -from $port -unconstrained -path_delay max]
    }
    foreach path $paths {
      if {[get_property $path slack] eq "INF"} {
        check_finding "unconstrained port $name"
        break
      }
    }
  }
}

# Macros must be placed and fixed, inside the die, on no other macro, and, where the level
# asks for it, flush with the named edge. SRAMs stand in R0 or MY; hardened blocks in R0 or
# MX, so that a mirrored copy keeps its pins on the spine.
proc check_macros {{flush_edge ""}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      check_finding "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set allowed [expr {[string match fakeram* [[$inst getMaster] getName]] ? {R0 MY} : {R0 MX}}]
    if {[$inst getOrient] ni $allowed} {
      check_finding "macro $name is in [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      check_finding "macro $name leaves the die"
    }
    switch -- $flush_edge {
      north {
        if {[$box yMax] != [$die yMax]} {
          check_finding "macro $name is not flush with the north edge"
        }
      }
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        check_finding "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "check: [llength $macros] macros"
}

# Every supply pin on VDD or VSS, and every shape of both nets joined to the grid
proc check_supplies {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        check_finding "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
      }
    }
  }
  foreach net {VDD VSS} {
    utl::redirectStringBegin
    set failed [catch {check_power_grid -net $net}]
    set report [utl::redirectStringEnd]
    if {$failed || ![string match "*All shapes on net $net are connected*" $report]} {
      foreach line [lrange [split [string trim $report] "\n"] 0 19] {
        check_finding "power grid $net: $line"
      }
    }
  }
}

proc finish_checks {stage} {
  set handle [open $::out/reports/checks_$stage.txt w]
  foreach finding $::check_findings {
    puts $handle $finding
  }
  close $handle
  if {[llength $::check_findings] > 0} {
    error "checks: [llength $::check_findings] findings at $stage, see reports/checks_$stage.txt"
  }
  puts "checks: $stage clean"
}
