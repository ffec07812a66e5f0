# Stage scan: the synthesized netlist with scan flops, chains not yet stitched
source flow/open.tcl

read_physical_views
read_timing_views
read_verilog $out/synth.v
link_design $level

source flow/scan_swap.tcl

tee -quiet -file $out/reports/scan_cells.txt {report_cell_usage -verbose}
write_verilog $out/scan.v
write_db $out/scan.odb
