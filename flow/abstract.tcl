# Stage abstract: the block as the level above sees it. Each timing model is written in a
# session with its corner alone, from constraints without input drivers, because several
# loaded corners give every model the slow clock-to-output and a driving cell on the clock
# port is counted into every arc.
source flow/open.tcl

set corner $::env(CORNER)
read_db $out/$::env(SOURCE).odb
read_timing_views $corner
set_dont_use $::dont_use_cells
set ::port_drivers 0
read_constraints
set_parasitics_model
estimate_parasitics -placement

file mkdir $out/abstract
write_timing_model -library_name ${level}_$corner -cell_name $level $out/abstract/${level}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$level.lef
}
