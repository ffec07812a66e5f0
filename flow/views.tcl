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
set ::port_drivers 0
read_mode_constraints func 0
read_spef $out/final.spef
read_mode_constraints func 1

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts [format "views: %s at %s, mean clock arrival %.1f ps" $level $corner [mean_clock_arrival clk]]

# the views that do not depend on the corner, once
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  file copy -force $out/final.v $views/$level.v
  file copy -force $out/final.spef $views/$level.spef
  file copy -force $::env(SDC) $views/$level.sdc
}
