# compact derivative (release 1.4): a fresh implementation of the release 1.3 function at
# release 1.0's link period of 740.7 ps, in a slot 10% smaller with release 1.0's pin order
include = "signoff/fei_compact.limits.toml"
design = "build/compact/design.json"
patience = 3

[files]
synth = "build/compact/1_synth.v"
def = "build/compact/6_final.def"
gds = "build/compact/6_final.gds"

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

# the monitor and the idle scan ports keep the west budget, 40% of the link period, as in release 1.0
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

# Spare cells (spare_*, clusters of a tie cell, 10 gates and a flop, inputs tied low, outputs
# open, as in the grade) and the netlist checks, none of which needs an entry for them:
#   structure: their outputs reach no port and no read of the design, and every gate input and
#     the flop's data are tied
#   equiv, rtl: no compared output, register or macro input reads them
#   crossings, constrained, clocks: the spare flop is clocked from an ungated leaf of clk_link,
#     so its data, tied low, is a constant and its open output ends no path
#   size: judged on the synthesized netlist, which the spares join only in layout
#   scan (own check): the spare flop is no scan flop and joins no chain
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
to = ["u_ahb.ahb_hreadyout", "u_ahb.ahb_hresp", "u_ahb.ahb_hrdata"]
reason = "response held from before the response toggle changes until the next request, and sampled in the fabric half only when the synchronized toggle changes"

# the derivative keeps release 1.0's ports and the edge and order of every pin along its edge,
# so that the top's channel routing keeps its topology; the outline and pin places are the slot's
[frozen]
start = "build/fei/6_final.def"
keep = ["ports", "pin_order"]
reason = "the channel slot of the eight-channel tester is 10% smaller at the same aspect ratio, and its routing keeps release 1.0's pin order"
