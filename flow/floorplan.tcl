# Stage floorplan: outline, macros, pins and taps
source flow/open.tcl
source flow/settings/floorplan.tcl

open_stage $out/scan.odb 0

source flow/$level/floorplan.tcl
set_parasitics_model
source flow/$level/pins.tcl

tapcell \
  -distance $tap_distance_um \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

# cells that the level fixes by hand, once the rows are cut
if {[file exists flow/$level/fixed_cells.tcl]} {
  source flow/$level/fixed_cells.tcl
}

write_db $out/floorplan.odb
