# Synthesis of one level: yosys -c flow/synth.tcl, with LEVEL and OUT set
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
source flow/settings/platform.tcl
source flow/settings/synth.tcl
file mkdir $out/reports

# cells known as black boxes: the slow libraries and the SRAMs
set flop_lib $lib_dir/asap7sc7p5t_SEQ_${flop_vt}VT_SS_nldm_220123.lib
set logic_libs [lrange [cell_libs SS $logic_vt] 0 end-1]
foreach lib [concat [list $flop_lib] $logic_libs $macro_libs] {
  read_liberty -lib $lib
}

# RTL, the package first; other modules are found by file name. Assertions are for simulation:
# Yosys would keep them as cells that the mapped netlist cannot hold.
set slang_args [list -j 6 --ignore-assertions --top $level $rtl_package rtl/$level.sv -y rtl --libext .sv]
foreach module $black_boxes($level) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args
hierarchy -check -top $level

# parameters that black boxes carry, which the netlist must not
write_rtlil $out/elaborated.il
set handle [open $out/elaborated.il r]
set elaborated [read $handle]
close $handle
set parameters {}
foreach {match parameter} [regexp -all -inline -line {^\s*parameter \\(\S+)} $elaborated] {
  lappend parameters $parameter
}
set parameters [lsort -unique $parameters]
file delete $out/elaborated.il

# generic synthesis, no adder extraction and no generic ABC
synth -flatten -top $level -noabc
opt_clean -purge

# clock gates take over shared enables; SE is tied off and joined to scan_en in the scan stage
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops

# flops named after the register they hold, so that equivalence can pair them
splitnets
yosys rename -wire {t:$_*DFF*}

set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# delay-driven mapping of the logic
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
abc -script flow/abc_delay.script -D $abc_delay_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_${logic_vt} H -locell TIELOx1_ASAP7_75t_${logic_vt} L
insbuf -buf BUFx2_ASAP7_75t_${logic_vt} A Y

foreach module $black_boxes($level) {
  foreach parameter $parameters {
    setparam -unset $parameter t:$module
  }
}

# reports and netlist
tee -o $out/reports/synth_check.txt check -mapped
set stat_args {}
foreach lib [concat [list $flop_lib] $logic_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# the level's own cells, without the SRAMs and hardened blocks
set handle [open $out/reports/synth_stat.txt r]
set cells 0
set area 0.0
set flops 0
set gates 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s+(\d+)\s+([0-9.eE+-]+)\s+(\S+_ASAP7_75t_\S+)$} $line -> count cell_area cell]} {
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
      incr flops $count
    }
    if {[string match ICG* $cell]} {
      incr gates $count
    }
  }
}
close $handle
set handle [open $out/reports/synth_cells.txt w]
puts $handle "level $level"
puts $handle "cells $cells"
puts $handle "area_um2 [format %.1f $area]"
puts $handle "flops $flops"
puts $handle "clock_gates $gates"
close $handle
