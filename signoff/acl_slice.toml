# acl_slice: the hardened bitmap slice, four copies in acl_top
include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice.json"

[files]
synth = "build/acl_slice/synth.v"
odb = "build/acl_slice/final.odb"
gds = "build/acl_slice/final.gds"

# func is the main mode
[[mode]]
name = "func"
sdc = ["constraints/acl_slice.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/acl_slice.sdc"]
vars = { mode = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/acl_slice.sdc"]
vars = { mode = "mbist" }

# Port budgets of the slice, counted from the mean clock arrival at its registers, from the
# routed top of release run 060 (Tannate-ACL slice budgets). Every lookup and maintenance input
# is registered at the pins (T11) from a T10 spine flop of the top, and every output leaves a
# T16 flop for a T17 spine flop. An input reaches the pin within 680 ps at SS and no earlier
# than 30 ps at FF (rst_n 40 ps), and the input delays are those times less the 70 ps and 25 ps
# of the BUFx2 that stands for the top's last repeater. The top takes at most 600 ps after an
# output.
[[timing.port]]
name = ["lk_*", "mt_valid", "mt_op*", "mt_select", "mt_macro*", "mt_addr*", "mt_data*", "mt_beat*"]
input_ns = [0.005, 0.610]

[[timing.port]]
name = "rst_n"
input_ns = [0.015, 0.610]

[[timing.port]]
name = ["rs_*", "mt_rvalid", "mt_rdata*", "mt_rce", "mt_rue"]
output_ns = [0.0, 0.600]

# The slice chains reach the west-edge scan ports of the top (5 ns) through the spine, whose
# wire may take 1 ns, so the slice sees 6 ns outside; scan_en fans out from the same edge.
# scan_in reaches the pin no earlier than 50 ps at FF. Outside shift mode scan_en is held low,
# and the SDC cuts the chains once they are stitched.
[[timing.port]]
name = "scan_in*"
input_ns = [0.025, 6.0]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 6.0]

# Every port is driven and loaded as at the top.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# our own models, in which a write replaces the word; the search macro serves the top's
# testbench, which exercises the slice where it stands
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# The top never sends a lookup together with a slot operation, so a bench of the slice alone
# drives that case at the slice pins.
[[extra_bench]]
top = "acl_slice_collision_tb"
files = ["tb/acl_tb_pkg.sv", "tests/slice/acl_slice_collision_tb.sv"]
plusargs = ["+test=collision"]

# a pin that the slice keeps for its interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock gates open on scan_en alone, and test_mode stays on the pin list that the interface specification gives every slice"

# scan replacement and chain stitching happen in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after placement, and joins the clock gates' test enable to scan_en"
