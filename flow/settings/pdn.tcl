# Power grid settings

# strap pairs (VDD and VSS) repeat at these pitches
set strap_pitch_m5 5.4
set strap_pitch_m6 5.4

# top: M7 straps join the slices' M6 pins; the M8 and M9 mesh carries the supply from the bumps
set strap_pitch_m7 10.8
set mesh_pitch 25.0

# Via arrays at the pitch that the rule deck wants between M6 and M7 and between M8 and M9
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
