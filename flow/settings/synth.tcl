# Synthesis settings

# Delay target for ABC: the period less uncertainty, clock-to-output and setup at SS.
set abc_delay_ps 680

# Logic maps to LVT. Flops and clock gates stay RVT; repair may move critical cells to SLVT.
set logic_vt L
set flop_vt R

# Enables shared by fewer flops stay as multiplexers.
set clock_gate_min_flops 4

# output load and input drive seen by ABC
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.898

set rtl_package rtl/acl_pkg.sv
set black_boxes(acl_slice) {}
set black_boxes(acl_top) {acl_slice}
