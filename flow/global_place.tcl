# Stage global placement: timing-driven, with the checks that CI holds the floorplan to
source flow/open.tcl
source flow/checks.tcl
source flow/report.tcl
source flow/settings/place.tcl

open_stage $out/pdn.odb

check_macros $flush_edge($level)
check_supplies

global_placement -timing_driven -density $place_density

# The SDC is read again once the chains exist, since its scan exceptions depend on them.
source flow/scan_stitch.tcl
read_constraints
check_constraints_match

estimate_parasitics -placement
report_stage gplace
check_constrained_endpoints
check_constrained_ports
finish_checks gplace

write_db $out/gplace.odb
