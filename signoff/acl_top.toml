# acl_top: search region, control, spine and result merge around four hardened slices
include = "signoff/acl_top.limits.toml"
design = "design.json"

[files]
synth = "build/acl_top/synth.v"
odb = "build/acl_top/final.odb"
gds = "build/acl_top/final.gds"

# func is the main mode
[[mode]]
name = "func"
sdc = ["constraints/acl_top.sdc"]
vars = { mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/acl_top.sdc"]
vars = { mode = "shift" }

[[mode]]
name = "mbist"
sdc = ["constraints/acl_top.sdc"]
vars = { mode = "mbist" }

# Outside shift mode the scan ports keep the 5 ns of scan I/O, and the SDC cuts them.
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# In scan test the resets drive the registers directly and are timed as scan inputs.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 5.0]

# Clock, reset and mode pins take the driver and load of the other ports.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# the hardened slice, by its own build's views
[[macro]]
name = "acl_slice"
lef = "build/acl_slice/views/acl_slice.lef"
gds = "build/acl_slice/final.gds"
lib = { slow = "build/acl_slice/views/acl_slice_SS.lib", typical = "build/acl_slice/views/acl_slice_TT.lib", fast = "build/acl_slice/views/acl_slice_FF.lib" }

# our own models, in which a write replaces the word
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

# Both resets enter two-flop synchronizers, one in each clock domain.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer in clk and in the APB clock"

# In scan test the synchronizers are bypassed and the tester drives both resets directly.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives rst_n and presetn directly and holds them steady around every shift and capture edge"

# Toggles and levels between the APB registers and the core, by the netlist's register names
[[crossing]]
scheme = "synchroniser"
from = ["u_control.request_toggle", "u_control.scrub_enable_apb", "u_control.acknowledge_toggle", "u_control.core_idle", "u_control.u_apb.u_ue_sync.d", "u_control.ce_toggle"]
reason = "command request and acknowledge toggles, error event toggles spaced 48 clk cycles apart, and the scrub enable and core idle levels, each through a two-flop synchronizer"

# Words held stable while a toggle crosses
[[crossing]]
scheme = "qualified"
from = ["u_control.command", "u_control.u_apb.g_write_data[*].word", "u_control.result_data", "u_control.result_status", "u_control.result_bist_fail"]
reason = "the command and write data stay unchanged from the request toggle until the acknowledge returns, and the results from the acknowledge until the next request; each side takes them only after its synchronizer has seen the toggle"

# Supply bumps: each rail on a 50 um grid, in four rows 50 um apart centred on the spine,
# VDD over the M9 VDD straps at x = 30.2 + 50 i and VSS over the M9 VSS straps at
# x = 52.0 + 50 i. A bump feeds its strap at three points spread under its 16 um pad. The
# positions follow the top outline (766.4 x 192.2 um) and the M9 strap pitch of 25 um.
[power]
sources.VDD = [
  ["M9", 30.2, 15.12], ["M9", 30.2, 21.12], ["M9", 30.2, 27.12],
  ["M9", 80.2, 15.12], ["M9", 80.2, 21.12], ["M9", 80.2, 27.12],
  ["M9", 130.2, 15.12], ["M9", 130.2, 21.12], ["M9", 130.2, 27.12],
  ["M9", 180.2, 15.12], ["M9", 180.2, 21.12], ["M9", 180.2, 27.12],
  ["M9", 230.2, 15.12], ["M9", 230.2, 21.12], ["M9", 230.2, 27.12],
  ["M9", 280.2, 15.12], ["M9", 280.2, 21.12], ["M9", 280.2, 27.12],
  ["M9", 330.2, 15.12], ["M9", 330.2, 21.12], ["M9", 330.2, 27.12],
  ["M9", 380.2, 15.12], ["M9", 380.2, 21.12], ["M9", 380.2, 27.12],
  ["M9", 430.2, 15.12], ["M9", 430.2, 21.12], ["M9", 430.2, 27.12],
  ["M9", 480.2, 15.12], ["M9", 480.2, 21.12], ["M9", 480.2, 27.12],
  ["M9", 530.2, 15.12], ["M9", 530.2, 21.12], ["M9", 530.2, 27.12],
  ["M9", 580.2, 15.12], ["M9", 580.2, 21.12], ["M9", 580.2, 27.12],
  ["M9", 630.2, 15.12], ["M9", 630.2, 21.12], ["M9", 630.2, 27.12],
  ["M9", 680.2, 15.12], ["M9", 680.2, 21.12], ["M9", 680.2, 27.12],
  ["M9", 730.2, 15.12], ["M9", 730.2, 21.12], ["M9", 730.2, 27.12],
  ["M9", 30.2, 65.12], ["M9", 30.2, 71.12], ["M9", 30.2, 77.12],
  ["M9", 80.2, 65.12], ["M9", 80.2, 71.12], ["M9", 80.2, 77.12],
  ["M9", 130.2, 65.12], ["M9", 130.2, 71.12], ["M9", 130.2, 77.12],
  ["M9", 180.2, 65.12], ["M9", 180.2, 71.12], ["M9", 180.2, 77.12],
  ["M9", 230.2, 65.12], ["M9", 230.2, 71.12], ["M9", 230.2, 77.12],
  ["M9", 280.2, 65.12], ["M9", 280.2, 71.12], ["M9", 280.2, 77.12],
  ["M9", 330.2, 65.12], ["M9", 330.2, 71.12], ["M9", 330.2, 77.12],
  ["M9", 380.2, 65.12], ["M9", 380.2, 71.12], ["M9", 380.2, 77.12],
  ["M9", 430.2, 65.12], ["M9", 430.2, 71.12], ["M9", 430.2, 77.12],
  ["M9", 480.2, 65.12], ["M9", 480.2, 71.12], ["M9", 480.2, 77.12],
  ["M9", 530.2, 65.12], ["M9", 530.2, 71.12], ["M9", 530.2, 77.12],
  ["M9", 580.2, 65.12], ["M9", 580.2, 71.12], ["M9", 580.2, 77.12],
  ["M9", 630.2, 65.12], ["M9", 630.2, 71.12], ["M9", 630.2, 77.12],
  ["M9", 680.2, 65.12], ["M9", 680.2, 71.12], ["M9", 680.2, 77.12],
  ["M9", 730.2, 65.12], ["M9", 730.2, 71.12], ["M9", 730.2, 77.12],
  ["M9", 30.2, 115.12], ["M9", 30.2, 121.12], ["M9", 30.2, 127.12],
  ["M9", 80.2, 115.12], ["M9", 80.2, 121.12], ["M9", 80.2, 127.12],
  ["M9", 130.2, 115.12], ["M9", 130.2, 121.12], ["M9", 130.2, 127.12],
  ["M9", 180.2, 115.12], ["M9", 180.2, 121.12], ["M9", 180.2, 127.12],
  ["M9", 230.2, 115.12], ["M9", 230.2, 121.12], ["M9", 230.2, 127.12],
  ["M9", 280.2, 115.12], ["M9", 280.2, 121.12], ["M9", 280.2, 127.12],
  ["M9", 330.2, 115.12], ["M9", 330.2, 121.12], ["M9", 330.2, 127.12],
  ["M9", 380.2, 115.12], ["M9", 380.2, 121.12], ["M9", 380.2, 127.12],
  ["M9", 430.2, 115.12], ["M9", 430.2, 121.12], ["M9", 430.2, 127.12],
  ["M9", 480.2, 115.12], ["M9", 480.2, 121.12], ["M9", 480.2, 127.12],
  ["M9", 530.2, 115.12], ["M9", 530.2, 121.12], ["M9", 530.2, 127.12],
  ["M9", 580.2, 115.12], ["M9", 580.2, 121.12], ["M9", 580.2, 127.12],
  ["M9", 630.2, 115.12], ["M9", 630.2, 121.12], ["M9", 630.2, 127.12],
  ["M9", 680.2, 115.12], ["M9", 680.2, 121.12], ["M9", 680.2, 127.12],
  ["M9", 730.2, 115.12], ["M9", 730.2, 121.12], ["M9", 730.2, 127.12],
  ["M9", 30.2, 165.12], ["M9", 30.2, 171.12], ["M9", 30.2, 177.12],
  ["M9", 80.2, 165.12], ["M9", 80.2, 171.12], ["M9", 80.2, 177.12],
  ["M9", 130.2, 165.12], ["M9", 130.2, 171.12], ["M9", 130.2, 177.12],
  ["M9", 180.2, 165.12], ["M9", 180.2, 171.12], ["M9", 180.2, 177.12],
  ["M9", 230.2, 165.12], ["M9", 230.2, 171.12], ["M9", 230.2, 177.12],
  ["M9", 280.2, 165.12], ["M9", 280.2, 171.12], ["M9", 280.2, 177.12],
  ["M9", 330.2, 165.12], ["M9", 330.2, 171.12], ["M9", 330.2, 177.12],
  ["M9", 380.2, 165.12], ["M9", 380.2, 171.12], ["M9", 380.2, 177.12],
  ["M9", 430.2, 165.12], ["M9", 430.2, 171.12], ["M9", 430.2, 177.12],
  ["M9", 480.2, 165.12], ["M9", 480.2, 171.12], ["M9", 480.2, 177.12],
  ["M9", 530.2, 165.12], ["M9", 530.2, 171.12], ["M9", 530.2, 177.12],
  ["M9", 580.2, 165.12], ["M9", 580.2, 171.12], ["M9", 580.2, 177.12],
  ["M9", 630.2, 165.12], ["M9", 630.2, 171.12], ["M9", 630.2, 177.12],
  ["M9", 680.2, 165.12], ["M9", 680.2, 171.12], ["M9", 680.2, 177.12],
  ["M9", 730.2, 165.12], ["M9", 730.2, 171.12], ["M9", 730.2, 177.12],
]
sources.VSS = [
  ["M9", 52.0, 15.12], ["M9", 52.0, 21.12], ["M9", 52.0, 27.12],
  ["M9", 102.0, 15.12], ["M9", 102.0, 21.12], ["M9", 102.0, 27.12],
  ["M9", 152.0, 15.12], ["M9", 152.0, 21.12], ["M9", 152.0, 27.12],
  ["M9", 202.0, 15.12], ["M9", 202.0, 21.12], ["M9", 202.0, 27.12],
  ["M9", 252.0, 15.12], ["M9", 252.0, 21.12], ["M9", 252.0, 27.12],
  ["M9", 302.0, 15.12], ["M9", 302.0, 21.12], ["M9", 302.0, 27.12],
  ["M9", 352.0, 15.12], ["M9", 352.0, 21.12], ["M9", 352.0, 27.12],
  ["M9", 402.0, 15.12], ["M9", 402.0, 21.12], ["M9", 402.0, 27.12],
  ["M9", 452.0, 15.12], ["M9", 452.0, 21.12], ["M9", 452.0, 27.12],
  ["M9", 502.0, 15.12], ["M9", 502.0, 21.12], ["M9", 502.0, 27.12],
  ["M9", 552.0, 15.12], ["M9", 552.0, 21.12], ["M9", 552.0, 27.12],
  ["M9", 602.0, 15.12], ["M9", 602.0, 21.12], ["M9", 602.0, 27.12],
  ["M9", 652.0, 15.12], ["M9", 652.0, 21.12], ["M9", 652.0, 27.12],
  ["M9", 702.0, 15.12], ["M9", 702.0, 21.12], ["M9", 702.0, 27.12],
  ["M9", 752.0, 15.12], ["M9", 752.0, 21.12], ["M9", 752.0, 27.12],
  ["M9", 52.0, 65.12], ["M9", 52.0, 71.12], ["M9", 52.0, 77.12],
  ["M9", 102.0, 65.12], ["M9", 102.0, 71.12], ["M9", 102.0, 77.12],
  ["M9", 152.0, 65.12], ["M9", 152.0, 71.12], ["M9", 152.0, 77.12],
  ["M9", 202.0, 65.12], ["M9", 202.0, 71.12], ["M9", 202.0, 77.12],
  ["M9", 252.0, 65.12], ["M9", 252.0, 71.12], ["M9", 252.0, 77.12],
  ["M9", 302.0, 65.12], ["M9", 302.0, 71.12], ["M9", 302.0, 77.12],
  ["M9", 352.0, 65.12], ["M9", 352.0, 71.12], ["M9", 352.0, 77.12],
  ["M9", 402.0, 65.12], ["M9", 402.0, 71.12], ["M9", 402.0, 77.12],
  ["M9", 452.0, 65.12], ["M9", 452.0, 71.12], ["M9", 452.0, 77.12],
  ["M9", 502.0, 65.12], ["M9", 502.0, 71.12], ["M9", 502.0, 77.12],
  ["M9", 552.0, 65.12], ["M9", 552.0, 71.12], ["M9", 552.0, 77.12],
  ["M9", 602.0, 65.12], ["M9", 602.0, 71.12], ["M9", 602.0, 77.12],
  ["M9", 652.0, 65.12], ["M9", 652.0, 71.12], ["M9", 652.0, 77.12],
  ["M9", 702.0, 65.12], ["M9", 702.0, 71.12], ["M9", 702.0, 77.12],
  ["M9", 752.0, 65.12], ["M9", 752.0, 71.12], ["M9", 752.0, 77.12],
  ["M9", 52.0, 115.12], ["M9", 52.0, 121.12], ["M9", 52.0, 127.12],
  ["M9", 102.0, 115.12], ["M9", 102.0, 121.12], ["M9", 102.0, 127.12],
  ["M9", 152.0, 115.12], ["M9", 152.0, 121.12], ["M9", 152.0, 127.12],
  ["M9", 202.0, 115.12], ["M9", 202.0, 121.12], ["M9", 202.0, 127.12],
  ["M9", 252.0, 115.12], ["M9", 252.0, 121.12], ["M9", 252.0, 127.12],
  ["M9", 302.0, 115.12], ["M9", 302.0, 121.12], ["M9", 302.0, 127.12],
  ["M9", 352.0, 115.12], ["M9", 352.0, 121.12], ["M9", 352.0, 127.12],
  ["M9", 402.0, 115.12], ["M9", 402.0, 121.12], ["M9", 402.0, 127.12],
  ["M9", 452.0, 115.12], ["M9", 452.0, 121.12], ["M9", 452.0, 127.12],
  ["M9", 502.0, 115.12], ["M9", 502.0, 121.12], ["M9", 502.0, 127.12],
  ["M9", 552.0, 115.12], ["M9", 552.0, 121.12], ["M9", 552.0, 127.12],
  ["M9", 602.0, 115.12], ["M9", 602.0, 121.12], ["M9", 602.0, 127.12],
  ["M9", 652.0, 115.12], ["M9", 652.0, 121.12], ["M9", 652.0, 127.12],
  ["M9", 702.0, 115.12], ["M9", 702.0, 121.12], ["M9", 702.0, 127.12],
  ["M9", 752.0, 115.12], ["M9", 752.0, 121.12], ["M9", 752.0, 127.12],
  ["M9", 52.0, 165.12], ["M9", 52.0, 171.12], ["M9", 52.0, 177.12],
  ["M9", 102.0, 165.12], ["M9", 102.0, 171.12], ["M9", 102.0, 177.12],
  ["M9", 152.0, 165.12], ["M9", 152.0, 171.12], ["M9", 152.0, 177.12],
  ["M9", 202.0, 165.12], ["M9", 202.0, 171.12], ["M9", 202.0, 177.12],
  ["M9", 252.0, 165.12], ["M9", 252.0, 171.12], ["M9", 252.0, 177.12],
  ["M9", 302.0, 165.12], ["M9", 302.0, 171.12], ["M9", 302.0, 177.12],
  ["M9", 352.0, 165.12], ["M9", 352.0, 171.12], ["M9", 352.0, 177.12],
  ["M9", 402.0, 165.12], ["M9", 402.0, 171.12], ["M9", 402.0, 177.12],
  ["M9", 452.0, 165.12], ["M9", 452.0, 171.12], ["M9", 452.0, 177.12],
  ["M9", 502.0, 165.12], ["M9", 502.0, 171.12], ["M9", 502.0, 177.12],
  ["M9", 552.0, 165.12], ["M9", 552.0, 171.12], ["M9", 552.0, 177.12],
  ["M9", 602.0, 165.12], ["M9", 602.0, 171.12], ["M9", 602.0, 177.12],
  ["M9", 652.0, 165.12], ["M9", 652.0, 171.12], ["M9", 652.0, 177.12],
  ["M9", 702.0, 165.12], ["M9", 702.0, 171.12], ["M9", 702.0, 177.12],
  ["M9", 752.0, 165.12], ["M9", 752.0, 171.12], ["M9", 752.0, 177.12],
]

# outputs that the specification fixes
[[allow]]
what = "constant_output"
names = ["res_index[10]", "apb_pready"]
reason = "with two words a slice the highest rule is 959, so res_index bit 10 stays zero, and every APB access completes in its access phase"

# APB addresses are byte addresses of 32-bit registers
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, and the interface specification ignores address bits 1:0"

# scan replacement and chain stitching happen in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the top's chains after placement, and joins the clock gates' test enable to scan_en"
