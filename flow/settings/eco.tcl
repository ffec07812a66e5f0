# ECO settings

# setup repair on extracted parasitics
set eco_setup_margin_ps 5

# Slice inputs held to the late budget in the slice's constraints less 5 ps, in the setup repair.
# The top's earlier repairs aim at the views' checks, which left 18 maintenance inputs up to
# 684.9 ps against 680 (run 063).
set block_input_aim {acl_slice {constraints/acl_slice.sdc spine_pin_late {lk_* mt_* rst_n} 5}}

# Hold slack under which a path keeps its cells' threshold voltages in the setup repair. Flat
# timing read hold paths inside the top up to 3.6 ps worse than the top's own run (run 048).
set eco_swap_hold_floor_ps 4

# Hold repair on extracted parasitics, in each mode, at SS and FF. The constraints' 8 ps of hold
# uncertainty is the margin there. Of these 6 ps, 4 cover flat timing, which read hold paths
# inside the top 3.6 ps worse than the top's own run (shift, run 048), and 2 the stage's own
# route, after which the top's worst hold fell from 4.1 to 2.0 ps (trial 061).
set eco_hold_margin_ps 6

# A mode is repaired only where its worst hold is under this figure, since the repair routes the
# whole level again (47 minutes at the top in run 060).
set eco_hold_trigger_ps 4

# Early derate of a hardened block's arcs in the hold repair, against 0.95 elsewhere. The view
# gives each output the late arc through the slice's latest clock, and flat timing read the
# path from clk to rs_index[5] of u_slice3 at SS in 376.5 ps against 481 ps in the view, so
# hold into the T17 flops missed by 3.5 ps flat at 0.84 (run 062; 0.86 in run 058 on
# mt_rdata[17]). At 0.76 that arc reads 11 ps under the flat one.
set eco_block_early_derate 0.76

# Slew and capacitance repair on extracted parasitics, where a pin is over its limit. The margin
# covers the change of wires when the level is routed again: at 5% the top's one route of the
# stage left 8 pins of one net up to 327.2 ps at FF against 320 ps, 7% or more from where they
# had stood (trial 061).
set eco_slew_margin_pct 10
