# Stage hold_routed: hold repair of the routed level, judged on extracted parasitics. The hold
# ECO before it judges its buffers on global-route parasitics and then routes every net again,
# which moved the top's worst hold by up to 12 ps (run 074). Here each round extracts the routed
# database, repairs hold in each mode where it is under the trigger, and routes only the nets
# that the repair changed, so every other net keeps the wires that the extraction read. Rounds
# go on until no mode is under the trigger. The driver session runs the others: ROLE=repair (one
# mode, REPAIR=0 only reports), ROLE=route, and flow/extract.tcl.
source flow/open.tcl
source flow/corners.tcl
source flow/report.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
source flow/settings/hold_routed.tcl

set block_name $level
file mkdir $out/logs
set role [expr {[info exists ::env(ROLE)] ? $::env(ROLE) : "driver"}]

proc session {log args} {
  global out
  exec env {*}$args openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/hold_routed.tcl \
    > $out/logs/$log.log 2>@ stderr
}

proc read_lines {file} {
  if {![file exists $file]} {
    return {}
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not $lines {}]
}

proc log_lines {log pattern} {
  global out
  return [lsearch -all -inline -regexp [read_lines $out/logs/$log.log] $pattern]
}

# ---------------------------------------------------------------------------------------------
# Repair session: one mode at SS and FF
if {$role eq "repair"} {
  set mode $::env(MODE)
  set touched_file $::env(TOUCHED)
  set corners [concat $repair_corners TT]
  open_corners $out/$::env(INPUT).odb $mode $corners 1
  set block [ord::get_db_block]

  # Nets that earlier sessions of the round changed take the estimate from their global routes,
  # every other net its extracted parasitics.
  set spef $::env(SPEF)
  set touched [read_lines $touched_file]
  if {[llength $touched]} {
    set spef $out/hold_routed_waiting.spef
    exec awk -v touched=$touched_file {
      BEGIN { while ((getline name < touched) > 0) { drop[name] = 1 } }
      /^\*NAME_MAP/ { mapping = 1 }
      /^\*PORTS/ || /^\*D_NET/ { mapping = 0 }
      mapping && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in drop) { skip_index[$1] = 1 } }
      /^\*D_NET / { skipping = ($2 in skip_index) }
      !skipping { print }
      /^\*END/ { skipping = 0 }
    } $::env(SPEF) > $spef
  }
  estimate_parasitics -global_routing
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  read_mode_constraints $mode 1

  # The blocks' arcs are taken early as in the hold ECO (eco_block_early_derate).
  foreach block_master $blocks($level) {
    set_timing_derate -early -cell_delay $eco_block_early_derate [get_lib_cells */$block_master]
  }

  # Block inputs without a hold check in the view get a min delay at their earliest budget,
  # counted from the block's registers: the midpoint of the early and late clock latency at its
  # clk pin, read off a setup and a hold check of the spine inputs, plus the view's mean
  # insertion delay.
  # A min delay has no corner, so it is set at FF, where these paths are shortest against the
  # clock (check-budgets reads both corners).
  set floors {}
  foreach block_master $blocks($level) {
    if {![dict exists $hold_routed_floors $block_master]} {
      continue
    }
    lassign [dict get $hold_routed_floors $block_master] sdc groups
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    set handle [open $build/$block_master/views/${block_master}_FF.lib]
    set view [read $handle]
    close $handle
    foreach type {min max} {
      set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $type]
      if {![regexp $pattern $view -> insertion($type)]} {
        error "hold_routed: no ${type}_clock_tree_path in the $block_master view at FF"
      }
    }
    set insertion_mid [expr {($insertion(min) + $insertion(max)) / 2}]
    foreach inst [get_cells -filter "ref_name == $block_master" *] {
      set name [get_full_name $inst]
      set early ""
      set late ""
      foreach pin [get_pins -filter "direction == input" $name/lk_*] {
        foreach end [find_timing_paths -to $pin -scenes FF -path_delay max] {
          set early [sta::time_sta_ui [$end target_clk_delay]]
        }
        foreach end [find_timing_paths -to $pin -scenes FF -path_delay min] {
          set late [sta::time_sta_ui [$end target_clk_delay]]
        }
        if {$early ne "" && $late ne ""} {
          break
        }
      }
      if {$early eq "" || $late eq ""} {
        error "hold_routed: no clocked path into $name"
      }
      set registers [expr {($early + $late) / 2 + $insertion_mid}]
      foreach {pattern variable} $groups {
        if {![regexp -line "^set $variable (\\S+)\$" $text -> budget]} {
          error "hold_routed: $sdc sets no $variable"
        }
        foreach pin [get_pins -quiet -filter "direction == input" $name/$pattern] {
          dict set floors [get_full_name $pin] [expr {$registers + $budget}]
        }
      }
    }
  }
  if {[llength $blocks($level)] && ![dict size $floors]} {
    error "hold_routed: no block input to hold to its budget"
  }
  dict for {pin floor} $floors {
    set_min_delay $floor -to [get_pins $pin]
  }

  proc worst_hold {} {
    global repair_corners
    set worst INF
    foreach corner $repair_corners {
      foreach path [find_timing_paths -scenes $corner -path_delay min] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    return $worst
  }

  # the worst block input held to its budget, at FF
  proc worst_floor {} {
    global floors
    set worst INF
    set worst_pin ""
    dict for {pin floor} $floors {
      foreach path [find_timing_paths -to [get_pins $pin] -scenes FF -path_delay min] {
        set slack [get_property $path slack]
        if {$worst eq "INF" || $slack < $worst} {
          set worst $slack
          set worst_pin $pin
        }
      }
    }
    return [list $worst $worst_pin]
  }

  proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e20} {
      return none
    }
    return [format %.1f $value]
  }

  set before [worst_hold]
  lassign [worst_floor] floor_before floor_pin
  puts [format "hold_routed: %s worst hold %s ps at SS and FF before, %d block inputs held to their budget, worst %s ps at %s" \
    $mode [ps $before] [dict size $floors] [ps $floor_before] $floor_pin]

  set added 0
  set changed 0
  if {$::env(REPAIR) && $before < $eco_hold_trigger_ps} {
    set pins [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial]} {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
          string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]]
      }
    }
    set places [dict create]
    set masters [dict create]
    foreach inst [$block getInsts] {
      dict set places [$inst getName] [$inst getLocation]
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set count_before [llength [$block getInsts]]

    # As in the hold ECO, only new and resized cells move while they are legalized.
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin_ps
    set locked {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $places $name] && [$inst getPlacementStatus] eq "PLACED"
          && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set handle [open $touched_file a]
    foreach net [$block getNets] {
      if {[$net isSpecial]} {
        continue
      }
      set name [$net getName]
      set terms {}
      set moved 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [$inst getName]/[[$iterm getMTerm] getName]
        if {![dict exists $places [$inst getName]] || [dict get $places [$inst getName]] ne [$inst getLocation]} {
          set moved 1
        }
      }
      if {$moved || ![dict exists $pins $name] || [dict get $pins $name] ne [lsort $terms]} {
        puts $handle $name
        incr changed
      }
    }
    close $handle
    set added [expr {[llength [$block getInsts]] - $count_before}]
    global_route -end_incremental
  }
  write_db $out/$::env(OUTPUT).odb

  set after [worst_hold]
  lassign [worst_floor] floor_after floor_pin
  puts [format "hold_routed: %s worst hold %s ps at SS and FF after, block inputs %s ps at %s, %d cells added, %d nets changed" \
    $mode [ps $after] [ps $floor_after] $floor_pin $added $changed]
  if {[info exists ::env(STAGE)]} {
    report_stage $::env(STAGE)
    append_figures $::env(STAGE) TT
    set handle [open $out/reports/$::env(STAGE).metrics a]
    puts $handle "worst_block_input_floor_ps [ps $floor_after]"
    close $handle
  }
  exit
}

# ---------------------------------------------------------------------------------------------
# Route session: the nets in TOUCHED, and those in EXTRA from earlier attempts, lose their wires
# and are routed again; FULL=1 routes every signal net again.
if {$role eq "route"} {
  read_db $out/$::env(INPUT).odb
  set block [ord::get_db_block]
  set names [read_lines $::env(TOUCHED)]
  foreach pin [read_lines $::env(EXTRA)] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "hold_routed: no instance for the pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
  # The repair's incremental global route has already taken the wires of the nets that it
  # changed.
  set taken 0
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    } elseif {$::env(FULL) || [$net getName] in $names} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "hold_routed: $unrouted nets without wires, $taken more lose their wires"

  set_thread_count $detailed_route_threads($level)
  set drc $out/reports/hold_routed_drc.rpt
  file delete -force $drc
  detailed_route -output_drc $drc -droute_end_iter $detailed_route_iterations -verbose 1
  set left 0
  if {[file exists $drc]} {
    set left [regexp -all -line {^\s*violation type:} [join [read_lines $drc] "\n"]]
  }
  # As in the hold ECO, the nets of the violations left lose their wires and are routed once more.
  if {$left} {
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} [join [read_lines $drc] "\n"]] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
    puts "hold_routed: $left violations left, [llength $nets] of their nets routed again"
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    file delete -force $drc
    detailed_route -output_drc $drc -droute_end_iter $detailed_route_iterations -verbose 1
    set left 0
    if {[file exists $drc]} {
      set left [regexp -all -line {^\s*violation type:} [join [read_lines $drc] "\n"]]
    }
  }
  puts "hold_routed: $left routing violations left"
  if {$left} {
    exit 1
  }
  write_db $out/$::env(OUTPUT).odb
  exit
}

# ---------------------------------------------------------------------------------------------
# Driver
set input $::env(INPUT)
set database $input
set rounds_run 0
set converged 0
set full_routes 0
for {set round 1} {$round <= $hold_routed_rounds + 1} {incr round} {
  set spef $out/hold_routed_$round.spef
  set ::env(DATABASE) $out/$database.odb
  set ::env(SPEF) $spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/extract.tcl \
    > $out/logs/hold_routed_extract_$round.log 2>@ stderr

  # The last pass only reports.
  set repair [expr {$round <= $hold_routed_rounds}]
  set touched $out/reports/hold_routed_touched_$round.txt
  file delete -force $touched
  set current $database
  foreach mode $repair_modes {
    set output hold_routed_${round}_$mode
    session hold_routed_${round}_$mode ROLE=repair MODE=$mode INPUT=$current OUTPUT=$output \
      SPEF=$spef TOUCHED=$touched REPAIR=$repair STAGE=hold_routed_${round}_$mode
    foreach line [log_lines hold_routed_${round}_$mode {^hold_routed: }] {
      puts "round $round: $line"
    }
    set current $output
  }
  set changed [lsort -unique [read_lines $touched]]
  if {![llength $changed]} {
    set converged $repair
    set database $current
    break
  }
  if {!$repair} {
    break
  }
  incr rounds_run

  # Route the changed nets. A stop on a pin without an access point takes that pin's net too,
  # and the attempt is made again. Past the attempts, or with violations left, every net is
  # routed again.
  set extra $out/reports/hold_routed_extra_$round.txt
  file delete -force $extra
  set routed 0
  for {set attempt 1} {$attempt <= $hold_routed_route_attempts && !$routed} {incr attempt} {
    set log hold_routed_${round}_route_$attempt
    if {![catch {session $log ROLE=route INPUT=$current OUTPUT=hold_routed_$round TOUCHED=$touched \
        EXTRA=$extra FULL=0}]} {
      set routed 1
      break
    }
    set stops [log_lines $log {DRT-1231}]
    if {![llength $stops]} {
      puts "round $round: route attempt $attempt left violations ([lindex [log_lines $log {^hold_routed: }] end])"
      break
    }
    set handle [open $extra a]
    foreach stop $stops {
      if {[regexp {Pin (\S+) does not have access point} $stop -> pin]} {
        puts "round $round: route attempt $attempt stopped at $pin"
        puts $handle $pin
      }
    }
    close $handle
  }
  if {!$routed} {
    puts "round $round: every signal net routed again"
    session hold_routed_${round}_route_full ROLE=route INPUT=$current OUTPUT=hold_routed_$round \
      TOUCHED=$touched EXTRA=$extra FULL=1
    incr full_routes
  }
  puts "round $round: [llength $changed] nets changed and routed, [expr {$routed ? "by themselves" : "with every other net"}]"
  set database hold_routed_$round
}

file copy -force $out/$database.odb $out/$::env(OUTPUT).odb
set handle [open $out/reports/hold_routed.metrics w]
puts $handle "rounds $rounds_run"
puts $handle "full_routes $full_routes"
puts $handle "converged $converged"
close $handle
puts "hold_routed: $rounds_run rounds, $full_routes full routes, [expr {$converged ? "every mode at or above the trigger" : "modes under the trigger remain"}]"
