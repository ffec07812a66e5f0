# Routing settings

# Global routing keeps a quarter of each layer's tracks free for the detailed router, as the
# platform does, but a tenth on the top layer: over the macros, whose obstructions reach M4,
# it is the only horizontal layer left between the straps, and with the scan chains stitched
# the slice overflowed there by one track in 145 places over the middle macro pair.
set route_layer_adjustment 0.25
set route_top_layer_adjustment 0.10

# Repair at global-route parasitics, in func. The hold margins cover the fall of hold slack from
# global-route to extracted parasitics that 99% of the endpoints within 50 ps of a violation stay
# within, at FF on the routed layout of run 060: 4.6 ps in the slice and 7.8 ps at the top.
set route_setup_margin_ps 10
set route_hold_margin_ps(acl_slice) 5
set route_hold_margin_ps(acl_top) 8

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
