# Stage final: fill, supplies, the database, DEF and netlist, the GDS, and timing on extracted
# parasitics
source flow/open.tcl
source flow/corners.tcl
source flow/report.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl

set corners [concat $repair_corners TT]
open_corners $out/vt.odb func $corners 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and the DEF are written first.
write_db $out/final.odb
write_def $out/final.def

# GDS: the DEF streamed with the platform's layer map, the cells kept as instances of the kit's
# layouts (and of the hardened blocks' own GDS). The technology file names every LEF by its
# absolute path, since KLayout reads relative ones from the DEF's folder.
set lefs [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs]
set handle [open $platform_dir/KLayout/asap7.lyt r]
set technology [read $handle]
close $handle
set lef_entries ""
foreach lef $lefs {
  append lef_entries "<lef-files>[file normalize $lef]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set handle [open $out/klayout.lyt w]
puts -nonewline $handle $technology
close $handle

set layouts [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
foreach block $blocks($level) {
  exec $::env(PYTHON_EXE) flow/gds_block_copy.py $build/$block/final.gds $out/${block}_merge.gds $block \
    >@ stdout 2>@ stderr
  lappend layouts [file normalize $out/${block}_merge.gds]
}
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz \
  -rd design_name=$level \
  -rd in_def=[file normalize $out/final.def] \
  -rd in_files=[join $layouts " "] \
  -rd seal_file= \
  -rd layer_map= \
  -rd out_file=[file normalize $out/final.gds] \
  -rd tech_file=[file normalize $out/klayout.lyt] \
  -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# The netlist, extracted parasitics read for each corner, and the figures, all without the fill
remove_fillers
write_verilog $out/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}

# The port delays refer to the register clock pin nearest the mean arrival, which the
# constraints choose from the parasitics in place when they are read, so they are read again.
# With the pin chosen on placement estimates the slice's inputs read 22 ps short (run 063).
read_mode_constraints func 1

report_stage final
append_figures final TT
set handle [open $out/reports/final.metrics a]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
puts $handle "die_area_um2 [format %.1f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]"
close $handle
