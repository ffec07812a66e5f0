# Power grid settings

# strap pairs (VDD and VSS) repeat at these pitches. The slice's M5 pairs stand at half the
# top's pitch: at 5.4 um its drop reached 0.50% (VDD) and 0.73% (VSS) at clock buffers at row
# ends beside the macros, where the thin M1 and M2 rails ran 4 um to the nearest via.
set strap_pitch_m5(acl_slice) 2.7
set strap_pitch_m5(acl_top) 5.4
set strap_pitch_m6 5.4

# top: M7 straps join the slices' M6 pins; the M8 and M9 mesh carries the supply from the bumps
set strap_pitch_m7 10.8
set mesh_pitch 25.0

# Via arrays at the pitch that the rule deck wants between M6 and M7 and between M8 and M9
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
