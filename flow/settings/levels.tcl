# The two levels: hardened blocks inside each, and routing layers

set blocks(acl_slice) {}
set blocks(acl_top) {acl_slice}

set signal_layers(acl_slice) M2-M6
set clock_layers(acl_slice) M4-M6
set top_layer(acl_slice) M6

set signal_layers(acl_top) M2-M7
set clock_layers(acl_top) M4-M7
set top_layer(acl_top) M7
