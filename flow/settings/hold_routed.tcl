# Hold repair on the routed database, judged on extracted parasitics

# A round repairs a mode whose worst hold at SS or FF is under the trigger, to the margin of the
# hold ECO, and routes only the nets that it changed. Rounds go on until no mode is under the
# trigger, up to this count.
set hold_routed_rounds 3

# The incremental route of a round is tried again after DRT-1231 (a pin without an access
# point) with the wires of that pin's net taken too, up to this count. After that, or where
# violations are left, every signal net is routed again along the guides, as the hold ECO does.
set hold_routed_route_attempts 4

# Block inputs whose timing view has no hold check, because the level's functional constraints
# hold them constant, and the budget variable of each in the block's SDC. The view's checks
# cover the spine and reset inputs.
set hold_routed_floors {acl_slice {constraints/acl_slice.sdc {scan_in* scan_in_pin_early scan_en driver_early}}}
