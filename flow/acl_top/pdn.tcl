# Top power grid: M1 and M2 rails, M5 and M6 straps over the top's own rows, M7 straps over the
# whole strip and denser ones over the slices, and an M8 and M9 mesh fed at the bumps. The M7
# straps join each slice's M6 supply pins, and the search macros' M4 supply pins are taken down
# from the M5 straps that cross them.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch_m5($level) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch_m7 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch_m8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch_m9 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $cut_pitch_m8_m9 $cut_pitch_m8_m9]

define_pdn_grid -name search_macros -voltage_domains CORE -macro -cells fakeram7_64x256 \
  -orient {R0 MY} -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid search_macros -layers {M4 M5}

define_pdn_grid -name slices -voltage_domains CORE -macro -cells acl_slice \
  -orient {R0 MX} -halo [lrepeat 4 $slice_grid_halo_um]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch_m7_slices -offset 0.816
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch [list $cut_pitch_m6_m7 $cut_pitch_m6_m7]
add_pdn_connect -grid slices -layers {M7 M8}

pdngen
