# Netlist of a stitched database for the scan shift simulation, without the physical-only cells
read_db $::env(DATABASE)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "netlist: leaving out [join $physical {, }]"

write_verilog -remove_cells $physical $::env(NETLIST)
