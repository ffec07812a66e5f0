# Stage pdn: power grid
source flow/open.tcl
source flow/settings/floorplan.tcl
source flow/settings/pdn.tcl

open_stage $out/floorplan.odb

source flow/$level/pdn.tcl

write_db $out/pdn.odb
