# Shared start of every OpenROAD stage: views, database, constraints and parasitics
source flow/settings/platform.tcl
source flow/settings/levels.tcl

set level $::env(LEVEL)
set out $::env(OUT)
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
file mkdir $out/reports
set_thread_count $::env(THREADS)

# Blocks hardened below this level, seen by the views of their final layout
set block_lefs {}
foreach block $blocks($level) {
  lappend block_lefs $build/$block/views/$block.lef
}

proc read_physical_views {} {
  global tech_lef cell_lefs macro_lefs block_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
  }
}

# Placement is timed at the slow corner only.
proc read_timing_views {{corner SS}} {
  global macro_libs blocks level build platform_dir
  source $platform_dir/liberty_suppressions.tcl
  set libs [concat [corner_libs $corner] $macro_libs]
  foreach block $blocks($level) {
    lappend libs $build/$block/views/${block}_$corner.lib
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# The SDC reads the mode and whether the clock tree is built. Its messages are kept for the
# check that every constraint matches something.
proc read_constraints {} {
  set ::mode func
  set ::clock_tree_built 0
  tee -quiet -variable ::sdc_messages [list read_sdc $::env(SDC)]
  puts $::sdc_messages
}

proc set_parasitics_model {} {
  global rc_script level signal_layers clock_layers
  source $rc_script
  set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
}

# A database from before the floorplan has no tracks yet, and so no routing layers.
proc open_stage {odb {with_tracks 1}} {
  read_db $odb
  read_timing_views
  set_dont_use $::dont_use_cells
  read_constraints
  if {$with_tracks} {
    set_parasitics_model
  }
}
