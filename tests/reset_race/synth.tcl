# Gate netlist of the pclk side: yosys -c tests/reset_race/synth.tcl, with APB_FILE and NETLIST set
yosys -import

set netlist $::env(NETLIST)
set models_file tests/reset_race/yosys_cells.sv

read_slang --top acl_apb_pclk rtl/acl_pkg.sv rtl/acl_control_pkg.sv rtl/acl_reset_sync.sv rtl/acl_sync.sv \
  rtl/acl_clock_gate.sv tests/scan/ICGx1_ASAP7_75t_R.sv $::env(APB_FILE) tests/reset_race/acl_apb_pclk.sv
hierarchy -check -top acl_apb_pclk

# clock gate latches as read
set count_file [file rootname $netlist].latches
tee -q -o $count_file select -count t:\$dlatch
set handle [open $count_file r]
set latches [lindex [read $handle] 0]
close $handle
if {$latches == 0} {
  error "no clock gate latch in the design as read"
}

synth -flatten -top acl_apb_pclk -noabc

# Enables and synchronous resets become gates in front of plain flops, as in the ASAP7 mapping.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01 -cell {$_DLATCH_N_} 01 \
  -cell {$_DLATCH_P_} 01
abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
opt_clean -purge

# every latch kept, and every cell type modelled in the testbench
select -assert-count $latches t:\$_DLATCH_N_ t:\$_DLATCH_P_
set handle [open $models_file r]
set models [regexp -all -inline {module \\(\$_[A-Z0-9_]+_)} [read $handle]]
close $handle
set unmodelled [list t:*]
foreach {match model} $models {
  lappend unmodelled t:$model %d
}
select -assert-none {*}$unmodelled

stat
write_verilog -noattr -noexpr $netlist
