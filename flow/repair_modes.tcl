# Repair in one more mode after the tree: MODE names it, INPUT and OUTPUT the databases. The
# stages before time func alone, where scan_en is held low and the shift paths and the scan
# enable's own net are not seen.
source flow/open.tcl
source flow/corners.tcl
source flow/report.tcl
source flow/settings/cts.tcl

set mode $::env(MODE)
open_corners $out/$::env(INPUT).odb $mode [concat $repair_corners TT] 1

repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_slew_margin_pct
repair_timing -setup -repair_tns 100 -setup_margin $cts_setup_margin_ps {*}$setup_repair_args
repair_mode_hold $mode
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage $::env(OUTPUT)_$mode
append_figures $::env(OUTPUT)_$mode TT
write_db $out/$::env(OUTPUT).odb
