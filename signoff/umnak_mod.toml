include = "signoff/umnak_mod.limits.toml"
design = "designs/umnak_mod.json"

# Where the lane's layout leaves its views
[vars]
lane_views = "build/lane"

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

# Scan ports leave a fifth of their chain's clock period outside.
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

# In shift mode the functional ports keep their functional budgets, and the
# converter ports count from the registers like the others.
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 0.407]
output_ns = [0.0, 0.407]

[[timing.port]]
name = "s_axil_*"
modes = ["shift"]
input_ns = [0.0, 0.994]
output_ns = [0.0, 0.994]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 3.66]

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
lef = "$lane_views/umnak_lane.lef"
gds = "$lane_views/final.gds"
lib = { slow = "$lane_views/umnak_lane_ss.lib", typical = "$lane_views/umnak_lane_tt.lib", fast = "$lane_views/umnak_lane_ff.lib" }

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

# Output FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["g_out*.u_fifo.write_gray", "g_out*.u_fifo.write_flush", "g_out*.u_fifo.write_ack"]
reason = "Gray write pointer and the write side's flush handshake, each into a two-flop synchronizer of the converter clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_out*.u_fifo.read_gray", "g_out*.u_fifo.read_flush", "g_out*.u_fifo.read_ack", "g_out*.u_fifo.read_under"]
reason = "Gray read pointer, the read side's flush handshake and its underflow flag, each into a two-flop synchronizer of core_clk"

[[crossing]]
scheme = "qualified"
from = ["g_out*.u_fifo.memory"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"
