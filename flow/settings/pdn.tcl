# Power grid settings

# strap pairs (VDD and VSS) repeat at these pitches. The slice's M5 pairs stand at half the
# top's pitch: at 5.4 um its drop reached 0.50% (VDD) and 0.73% (VSS) at clock buffers at row
# ends beside the macros, where the thin M1 and M2 rails ran 4 um to the nearest via.
set strap_pitch_m5(acl_slice) 2.7
set strap_pitch_m5(acl_top) 5.4
set strap_pitch_m6 5.4

# top: M7 straps join the slices' M6 pins; the M8 and M9 mesh carries the supply from the bumps.
# Over the slices the top routes no signal on M7, so its straps there stand at the narrowest
# pitch of two 0.544 um straps (about half the layer), and elsewhere leave M7 to the routing.
set strap_pitch_m7 10.8
set strap_pitch_m7_slices 2.176

# M8 and M9 carry only power, in straps of 2.0 um (M8's widest) with 1.2 um between the nets.
# M9 keeps each net's straps on the bump columns (VDD at 30.2 um and VSS at 52.0 um plus 50 um
# steps), so its pitch divides 25 um; M8 runs at the narrowest pitch of a pair.
set mesh_width 2.0
set mesh_spacing 1.2
set mesh_pitch_m8 6.4
set mesh_pitch_m9 12.5

# The core grid stops this far from a slice. With the 1 um of the macro halo, the spine's rows
# beside the slices got no via to M5 and drew their current along 275 um of M1 and M2 rail.
set slice_grid_halo_um 0.2

# Via arrays at the pitch that the rule deck wants between M6 and M7 and between M8 and M9
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
