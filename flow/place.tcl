# Stage placement: electrical repair and legal placement, timed at SS with ideal clocks
source flow/open.tcl
source flow/report.tcl
source flow/picture.tcl
source flow/settings/place.tcl

open_stage $out/gplace.odb

estimate_parasitics -placement
repair_design
report_stage place_repair_design

# setup repair may move critical cells to SLVT; the count is reported with the stage
if {$place_repair_timing} {
  repair_timing -setup -repair_tns 100 -setup_margin $place_setup_margin_ps($level)
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
write_db $out/place.odb
write_picture_shapes $out/reports/place_shapes.txt

# congestion as the router sees it, for the record only
utl::redirectStringBegin
global_route -allow_congestion -verbose -congestion_report_file $out/reports/place_congestion.rpt
set congestion [utl::redirectStringEnd]
puts $congestion
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $congestion -> overflow]} {
  error "place: no overflow figure in the global route report"
}
set handle [open $out/reports/place.metrics a]
puts $handle "overflow $overflow"
close $handle
