# acl_top constraints, in ps and fF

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

# pclk, asynchronous to clk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have typical views only, so their arcs carry 10% on top of the 5% OCV and their
# setup and hold checks grow by 10%. The bitmap macros sit inside the slices and are found
# only when both levels are read together.
foreach macro {fakeram7_64x256 fakeram_256x128} {
  set macro_cells [get_lib_cells -quiet */$macro]
  if {[llength $macro_cells]} {
    set_timing_derate -early -cell_delay 0.855 $macro_cells
    set_timing_derate -late -cell_delay 1.155 $macro_cells
    set_timing_derate -early -cell_check 1.10 $macro_cells
    set_timing_derate -late -cell_check 1.10 $macro_cells
  }
}

# mode pins
if {$acl_mode eq "func"} {
  # Function: no test, and scan_en low so that every flop takes its D input.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports mbist_mode]
  set_case_analysis 0 [get_ports scan_en]
  # scan_in is held low outside scan test, so no chain's first flop has a path from it
  set_case_analysis 0 [get_ports scan_in*]
} elseif {$acl_mode eq "mbist"} {
  # Memory BIST runs on the functional clocks with scan off.
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 1 [get_ports mbist_mode]
  set_case_analysis 0 [get_ports scan_en]
  # scan_in is held low outside scan test, so no chain's first flop has a path from it
  set_case_analysis 0 [get_ports scan_in*]
} else {
  # Scan test: the clock mux runs the APB registers on clk and the reset synchronizers are
  # bypassed. scan_en stays free so that both shift and capture paths are timed at 10 ns.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports mbist_mode]
}

# port drivers and loads
if {$::port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The slices' timing views set no slew limit on their pins, and repair left nets into them with
# edges of up to 2.5 ns (run 048), so the library's limit holds on every pin of the design.
set_max_transition 320 [current_design]

# Each slice's timing view limits the edge at its input pins (but the clock) to the 150 ps at
# which their checks were characterized. The SDC command takes no instance pin, so the view
# carries that limit.

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]

# keys and results
if {$acl_mode eq "shift"} {
  set key_budget 5000
  set result_budget 5000
} else {
  set key_budget 400
  set result_budget 355
}
set_input_delay {*}$clk_at -max $key_budget [get_ports key_*]
set_input_delay {*}$clk_at -min 0 [get_ports key_*]
set_output_delay {*}$clk_at -max $result_budget [get_ports res_*]
set_output_delay {*}$clk_at -min 0 [get_ports res_*]

# APB3 and its interrupt, on clk through the clock mux in scan test
if {$acl_mode eq "shift"} {
  set apb_at $clk_at
} else {
  set apb_at [at_mean_arrival pclk]
}
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$apb_at -max 5000 $apb_inputs
set_input_delay {*}$apb_at -min 0 $apb_inputs
set_output_delay {*}$apb_at -max 5000 $apb_outputs
set_output_delay {*}$apb_at -min 0 $apb_outputs

# scan, with the 5 ns of scan I/O in every mode
set_input_delay {*}$clk_at -max 5000 [get_ports scan_in*]
set_input_delay {*}$clk_at -min 0 [get_ports scan_in*]
set_output_delay {*}$clk_at -max 5000 [get_ports scan_out*]
set_output_delay {*}$clk_at -min 0 [get_ports scan_out*]
if {$acl_mode eq "shift"} {
  set_input_delay {*}$clk_at -max 5000 [get_ports scan_en]
  set_input_delay {*}$clk_at -min 0 [get_ports scan_en]
} else {
  # scan_out only repeats a functional flop that nothing reads outside scan test
  set_false_path -to [get_ports scan_out*]
}

# Both resets assert asynchronously and enter reset synchronizers. Each reaches every register
# within one clk period, and hold does not apply to an asynchronous pin. In scan test the
# synchronizers are bypassed and both resets drive the synchronous resets of the registers, so
# the tester drives them like any other scan input, with the 5 ns of scan I/O and a hold check.
set reset_ports [get_ports {rst_n presetn}]
if {$acl_mode eq "shift"} {
  set_input_delay {*}$clk_at -max 5000 $reset_ports
  set_input_delay {*}$clk_at -min 0 $reset_ports
} else {
  set_max_delay $clk_period -ignore_clock_latency -from $reset_ports -to [all_registers]
  set_false_path -hold -from $reset_ports
}

# clock domain crossings
if {$acl_mode ne "shift"} {
  # The APB registers hand commands to the core and take results back by toggle handshakes
  # through two-flop synchronizers, with the command and result words held until the toggle
  # has crossed. Every path between the clocks is bounded to one clk period, so each toggle,
  # level and held word settles within a cycle of the synchronizer that samples it.
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
}
