include = "signoff/umnak_lane.limits.toml"
design = "designs/umnak_lane.json"

[files]
synth = "build/synth/lane/synth.v"
def = "build/lane/final.def"
gds = "build/lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/umnak_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umnak_lane.shift.sdc"]

# The kit's 128x64 model is an empty stub, so every SRAM takes the project's.
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# The lane has no clock gate and no reset bypass, so its test mode drives
# nothing. The port stays so that every lane is wired alike at the top.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "no clock gate or reset bypass in the lane reads the test mode"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# Lane ports
# Every port is registered next to its pin and takes at most 30% of the period
# inside the lane, which leaves 70% to the top.
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Hand-off views, committed under views/ and rebuilt by make handoff-views
[[rebuilt]]
committed = "views/umnak_lane/umnak_lane.lef"
built = "build/handoff/umnak_lane/umnak_lane.lef"

[[rebuilt]]
committed = "views/umnak_lane/umnak_lane_*.lib"
built = "build/handoff/umnak_lane/umnak_lane_*.lib"

[[rebuilt]]
committed = "views/umnak_lane/umnak_lane.*.sdc"
built = "build/handoff/umnak_lane/umnak_lane.*.sdc"
