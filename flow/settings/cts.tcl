# Clock tree settings

# Modes and corners that repair sees from the tree on; the typical corner is read for the
# clock slew report only
set repair_modes {func mbist shift}
set repair_corners {SS FF}

# Tree estimated on M5, whose resistance (19 ohm/um) is less than half the platform's clock
# wire figure (51 ohm/um), with strong RVT buffers
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R

# Leaf clusters of at most 20 flops within 25 um: the builder's own choice of 50 um left a flop
# 38 um from its leaf buffer, with a 81 ps edge at TT on the routed slice.
set clock_cluster_size 20
set clock_cluster_diameter_um 25

# Registers that the builder leaves on branch nets move to leaf nets at the top. The slice's
# signed-off tree (run 045) has one such register and its worst clock-pin edge is 42.4 ps at TT.
set move_branch_sinks(acl_slice) 0
set move_branch_sinks(acl_top) 1

# SRAM clock pins run ahead of the flops around them by this much at FF, which meets their
# 55 ps hold without buffer chains. At the top the search macros take no advance: the flops
# that launch their write data sit behind clock gates, and with 40 ps of advance that path
# missed setup by 171 ps at SS after the tree. Hold repair covers their inputs instead.
set macro_clock_advance_ps(acl_slice) 40
set macro_clock_advance_ps(acl_top) 0
set macro_clock_buffer BUFx12f_ASAP7_75t_R

# A macro subtree hangs on the register tree at a buffer within reach of its root, chosen among
# at least this many nets. With one choice, two of the top's field roots came out 60 and 95 ps
# from their target at FF.
set macro_tap_reach_um 60
set macro_tap_choices(acl_slice) 1
set macro_tap_choices(acl_top) 4

# repair after the tree, at placement parasitics
set cts_setup_margin_ps 10

# Setup repair from the tree on prints its progress: at the top an iteration takes a few
# seconds, and without -verbose the log showed nothing for a quarter of an hour.
set setup_repair_args {-verbose}

# Slew and capacitance are repaired to within 20% of their limits. Extraction raised a few
# slews by up to 5% over the estimate from global routing, and one scan input of the slice by
# 12% over its repaired 288 ps, to 321.7 ps (run 051).
set repair_slew_margin_pct 20

# Hold margins of the repair after the tree, at placement parasitics, on top of the 8 ps of hold
# uncertainty in the constraints. Each covers the fall of hold slack from placement to extracted
# parasitics that 99% of the endpoints within 50 ps of a violation stay within, at FF on the
# routed layout of run 060: 5.3 ps in the slice and 10.9 ps at the top. The hold ECO stage
# repairs the rest on extracted parasitics. The shift passes took 30 ps and 25 ps until then,
# which cost 2,634 hold buffers in each slice and 4,994 at the top.
set mode_hold_margin_ps(acl_slice,func) 6
set mode_hold_margin_ps(acl_slice,shift) 6
set mode_hold_margin_ps(acl_slice,mbist) 6
set mode_hold_margin_ps(acl_top,func) 11
set mode_hold_margin_ps(acl_top,shift) 11
set mode_hold_margin_ps(acl_top,mbist) 11

# An input whose paths fall further gets a margin of its own, given with the clock of its port
# delay: its earliest arrival is moved earlier by the difference for the repair alone. In shift
# the APB registers are clocked through the clock mux, and their paths from the APB inputs fell
# by up to 26.7 ps at SS and 18.9 ps at FF (run 060). One such input missed hold by 17 ps at SS
# in run 048, which had led to the level-wide 25 ps.
set port_hold_margin_ps(acl_top,shift) {apb_* clk 27}

# At the top every port but the clocks gets a buffer at its pin, the slices' scan ports and the
# outputs included, and the mode pins' nets are repaired with their constants lifted. Sign-off
# found edges of 1.8 ns on the net of test_mode, 0.53 ns on the slices' scan inputs and the APB
# read data leaving straight from its flops (run 048). The slice passed those checks (run 045).
set buffer_every_port(acl_slice) 0
set buffer_every_port(acl_top) 1

# The slices' scan_en pins hang on a net of their own from the port buffer. On the top's
# scan-enable net they came last, behind 40 buffers, and scan_en reached them 8.5 ns after
# their registers' clock at SS in shift, against their 6 ns budget (run 060).
set block_enable_ports(acl_slice) {}
set block_enable_ports(acl_top) {scan_en}
set block_enable_buffer BUFx4f_ASAP7_75t_R

# buffer at an input pin that reaches logic directly; the clock ports get their trees instead
set input_port_buffer BUFx2_ASAP7_75t_R
set clock_ports {clk pclk}

# Buffers on the spine trunk and the slice lines stand at most this far apart. At 100 um the
# wire gave half of a line's delay, which does not grow from FF to SS as the buffers' does:
# balanced at FF, the registers spread over 160 ps at SS.
set block_trunk_pitch_um 30

# The spine flops are balanced this much after the search region's registers, on the mean of
# SS and FF. The trunk's wire does not slow from FF to SS as the buffers do, and on the routed
# top the result flops at the east end came 59 ps before the registers' mean at SS and 20 ps
# after it at FF, against a port skew limit of 44 ps (run 054). A lag of 20 ps moved them by
# 36 ps at SS and 18 ps at FF in the tree (run 057), so 14 ps should bring both near 33 ps.
# The result flops now take the lead below instead.
set spine_clock_lag_ps 14

# The result registers are balanced this much ahead of the key registers, on the mean of SS and
# FF at placement. On the extracted parasitics of run 063 they came 9.8 to 13.0 ps later against
# the port registers' mean than on the placement estimates, at SS and at FF alike.
set result_clock_lead_ps 10

# Registers east of this line stay off the builder's tree and hang on the spine trunk: at the top
# the search region ends where the slices begin.
set spine_split_x_um(acl_top) 190

# Branches of the builder's tree whose registers come late move up the tree, at most this many
# times. The slice's tree is signed off as it is (run 056).
set trim_late_branches(acl_slice) 0
set trim_late_branches(acl_top) 1
set late_branch_moves 40

# Delay ahead of a subtree that must wait for the latest one
set clock_delay_buffer BUFx4f_ASAP7_75t_R
