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
