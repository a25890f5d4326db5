include = "signoff/fei.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/fei/1_synth.v"
def = "build/fei/6_final.def"
gds = "build/fei/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "build/release/lef/fakeregfile_64x64.lef"
lib = { slow = "build/release/lib/fakeregfile_64x64.lib", typical = "build/release/lib/fakeregfile_64x64.lib", fast = "build/release/lib/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "build/release/lef/fakeram7_128x64.lef"
lib = { slow = "build/release/lib/fakeram7_128x64.lib", typical = "build/release/lib/fakeram7_128x64.lib", fast = "build/release/lib/fakeram7_128x64.lib" }
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[timing.port]]
name = "mon_*"
modes = ["func"]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.296]
output_ns = [0.0, 0.296]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lockup latch between the fabric-domain and link-domain parts of scan chain 15"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite tells a transfer from IDLE and BUSY by HTRANS[1] alone; a slave with no burst handling has no use for bit 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_toggle", "u_ahb.u_link.response_toggle", "u_regs.irq_level"]
reason = "bridge request and response toggles, and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_link_n"]
to = ["u_link_reset_sync.stage1"]
reason = "asynchronous link reset into its level synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fab_n"]
to = ["u_fab_reset_sync.stage1"]
reason = "asynchronous fabric reset into its level synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_ahb.fab_down", "u_ahb.u_link.link_down"]
reason = "each domain's reset state, seen by the other half of the bridge through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_wdata", "u_ahb.request_address"]
to = ["u_ahb.u_link.bus_write", "u_ahb.u_link.bus_wdata", "u_ahb.u_link.bus_address"]
reason = "request held from before the request toggle changes until the response returns, and sampled in the link half only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_link.response_error", "u_ahb.u_link.response_data"]
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.ahb_hrdata", "u_ahb.pending"]
reason = "response held from before the response toggle changes until the next request, and sampled in the fabric half only when the synchronized toggle changes; either response clears pending, but synthesis may still draw the error into its next-state logic"
