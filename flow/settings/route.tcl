# Routing settings

# Global routing keeps a quarter of each layer's tracks free for the detailed router, as the
# platform does, but a tenth on the top layer: over the macros, whose obstructions reach M4,
# it is the only horizontal layer left between the straps, and with the scan chains stitched
# the slice overflowed there by one track in 145 places over the middle macro pair.
set route_layer_adjustment 0.25
set route_top_layer_adjustment 0.10

# repair at global-route parasitics; the margins cover the step to extracted parasitics. At the
# top hold read 7.8 ps short at FF after extraction with 10 ps (run 048). The slice read +5.8 ps
# after extraction with 10 ps (run 053), under the hold ECO's 10 ps, and the ECO's router then
# could not reach a bitmap macro's address pin past a new buffer beside it, so the slice takes
# its hold buffers here, before detailed routing.
set route_setup_margin_ps 10
set route_hold_margin_ps(acl_slice) 15
set route_hold_margin_ps(acl_top) 20

# At the top, setup repair at global route took 570 moves in ten minutes and then six a minute
# on one result flop (-63.6 ps, run 047), so it stops after 600 moves there.
set route_setup_repair_args(acl_slice) {}
set route_setup_repair_args(acl_top) {-max_iterations 600}

set detailed_route_iterations 64

# Detailed routing of the top ran 25 to 45 minutes a pass on six threads (run 047), and it is
# the only stage running then, so it gets twelve. The count is fixed, so that runs repeat.
set detailed_route_threads(acl_slice) $::env(THREADS)
set detailed_route_threads(acl_top) 12

# Fill after routing: plain fillers only, since decap cells added after routing can break
# spacing to the wires. Each threshold voltage has its own, to continue its implant.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# macros without layout in the GDS
set gds_allow_empty {fakeram.*}
