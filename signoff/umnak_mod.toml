include = "signoff/umnak_mod.limits.toml"
design = "designs/umnak_mod.json"

[files]
synth = "build/synth/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/umnak_mod.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/umnak_mod.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "umnak_lane"
lef = "build/lane/umnak_lane.lef"
gds = "build/lane/final.gds"
lib = { slow = "build/lane/umnak_lane_ss.lib", typical = "build/lane/umnak_lane_tt.lib", fast = "build/lane/umnak_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "dac_rst_n*"]
modes = ["func"]
reason = "asynchronous reset ports, each taken through the two-flop synchronizer of its own domain"
