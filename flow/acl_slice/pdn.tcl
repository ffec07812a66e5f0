# Slice power grid: M1 and M2 rails under the rows, M5 and M6 straps over the whole block,
# M6 straps as the supply pins that the top joins from M7. The bitmap macros have their
# supply pins on M4, and the M5 straps that cross them take them down by vias.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps nearly twice the stock width: at 0.12 um the drop inside the slice reached 0.55% (VDD)
# and 0.62% (VSS) against its 0.5% share. The wider strap has half the resistance and room
# for two cuts in each via down to M2.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch $strap_pitch_m5($level) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch_m6 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

define_pdn_grid -name bitmap_macros -voltage_domains CORE -macro -cells fakeram_256x128 \
  -orient {R0 MY} -halo [lrepeat 4 $macro_halo_um]
add_pdn_connect -grid bitmap_macros -layers {M4 M5}

pdngen
