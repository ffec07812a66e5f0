# acl_slice constraints, in ps and fF

# The flow or the sign-off configuration sets the global mode: func, shift or mbist.
if {![info exists ::mode]} {
  set ::mode func
}
set acl_mode $::mode
if {$acl_mode ni {func shift mbist}} {
  error "mode is $acl_mode: func, shift or mbist"
}

# port_drivers = 0 leaves out the input drivers, for writing timing views
if {![info exists ::port_drivers]} {
  set ::port_drivers 1
}

# clk
set clk_period [dict get {func 888.8 mbist 888.8 shift 10000.0} $acl_mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The bitmap macro has a typical view only, so its arcs carry 10% on top of the 5% OCV
# and its setup and hold checks grow by 10%.
set bitmap_macro [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.855 $bitmap_macro
set_timing_derate -late -cell_delay 1.155 $bitmap_macro
set_timing_derate -early -cell_check 1.10 $bitmap_macro
set_timing_derate -late -cell_check 1.10 $bitmap_macro

# mode pins
if {$acl_mode eq "func"} {
  # Function: no test, and scan_en low so that every flop takes its D input.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports mbist_mode]
  set_case_analysis 0 [get_ports scan_en]
  # scan_in is held low outside scan test, so no chain's first flop has a path from it
  set_case_analysis 0 [get_ports scan_in*]
} elseif {$acl_mode eq "mbist"} {
  # Memory BIST runs on the functional clock with scan off.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 1 [get_ports mbist_mode]
  set_case_analysis 0 [get_ports scan_en]
  # scan_in is held low outside scan test, so no chain's first flop has a path from it
  set_case_analysis 0 [get_ports scan_in*]
} else {
  # Scan test: scan_en stays free so that both shift and capture paths are timed at 10 ns.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports mbist_mode]
}

# Every pin but the clock is driven from the top's spine, which holds each net into a slice
# pin to a 150 ps edge at SS. A BUFx2 driving 19 fF of wire besides the pin gives that edge
# (147 ps rising at SS). Its own delay, 70 ps at SS and 25 ps at FF, comes on top of an input
# delay, so the input delays below are the arrival times at the pin less that delay. The
# timing views are written at the edge itself, without drivers, so that the top reads the
# input checks that its own limit guarantees.
set pin_transition 150
set driver_late 70
set driver_early 25
set spine_driven [all_inputs -no_clocks]
if {$::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_load 19 $spine_driven
} else {
  set_input_transition $pin_transition $spine_driven
}

# The routed top loads the result and return outputs with up to 28.3 fF of spine wire and pins
# at FF (run 062) and the scan outputs with up to 43.4 fF.
set spine_load 32
set scan_load 45
set_load $spine_load [get_ports {rs_* mt_r*}]
set_load $scan_load [get_ports scan_out*]

# Port budgets count from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]

# Spine ports. Every input is registered at the pins (T11) from a T10 spine flop of the top,
# and every output leaves a T16 flop for a T17 spine flop. The routed top brings an input to
# the pin within 680 ps of the slice's register clock at SS and no earlier than 30 ps at FF
# (40 ps for rst_n), and takes at most 600 ps after an output. At 10 ps the T11 flops missed
# hold by up to 4.5 ps with no room for a buffer under the 680 ps.
set spine_pin_late 680
set spine_pin_early 30
set reset_pin_early 40
set spine_output_late 600
set spine_inputs [get_ports -filter "direction == input" {lk_* mt_*}]
set spine_outputs [get_ports -filter "direction == output" {rs_* mt_*}]
set_input_delay {*}$clk_at -max [expr {$spine_pin_late - $driver_late}] $spine_inputs
set_input_delay {*}$clk_at -min [expr {$spine_pin_early - $driver_early}] $spine_inputs
set_input_delay {*}$clk_at -max [expr {$spine_pin_late - $driver_late}] [get_ports rst_n]
set_input_delay {*}$clk_at -min [expr {$reset_pin_early - $driver_early}] [get_ports rst_n]
set_output_delay {*}$clk_at -max $spine_output_late $spine_outputs
set_output_delay {*}$clk_at -min 0 $spine_outputs

# Scan ports, in every mode. The chains run through the spine straight to the west-edge
# ports, whose budget is 5 ns, and the spine wire may take 1 ns more. The top brings scan_in
# to the pin no earlier than 50 ps at FF.
set scan_late 6000
set scan_in_pin_early 50
set_input_delay {*}$clk_at -max $scan_late [get_ports scan_in*]
set_input_delay {*}$clk_at -min [expr {$scan_in_pin_early - $driver_early}] [get_ports scan_in*]
set_output_delay {*}$clk_at -max $scan_late [get_ports scan_out*]
set_output_delay {*}$clk_at -min 0 [get_ports scan_out*]
if {$acl_mode eq "shift"} {
  set_input_delay {*}$clk_at -max $scan_late [get_ports scan_en]
  set_input_delay {*}$clk_at -min 0 [get_ports scan_en]
} else {
  # scan_out only repeats a functional flop that nothing reads outside scan test
  set_false_path -to [get_ports scan_out*]
}
