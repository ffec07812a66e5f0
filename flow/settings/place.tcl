# Placement settings

# target density of the global placer's bins
set place_density 0.60

# setup repair after repair_design, ahead of the legal placement, with a margin where the
# level's paths are still long (a second pass with 10 ps took the top from -69 to -38 ps)
set place_repair_timing 1
set place_setup_margin_ps(acl_slice) 0
set place_setup_margin_ps(acl_top) 10

# macro edge that the level keeps macros flush with
set flush_edge(acl_slice) north
set flush_edge(acl_top) ""
