include = "signoff/umnak_mod.limits.toml"
design = "designs/umnak_mod.json"

# axi_clk comes from core_clk's synthesizer at half the rate, edge-aligned,
# and the constraints time the two together.
related_clocks = [["axi_clk", "core_clk"]]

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

# Supply bumps over the whole block, as doc/integration.rst gives them. The
# lanes count with the power of their own sign-off run.
[power]
# 98 bumps, 14 columns by 7 rows, 50 um pitch, written by flow/top_bumps.py
sources.VDD = [["M9", 21.240, 13.268], ["M9", 21.240, 20.268], ["M9", 21.240, 27.268], ["M9", 21.240, 113.268], ["M9", 21.240, 120.268], ["M9", 21.240, 127.268], ["M9", 21.240, 213.268], ["M9", 21.240, 220.268], ["M9", 21.240, 227.268], ["M9", 21.240, 313.268], ["M9", 21.240, 320.268], ["M9", 21.240, 327.268], ["M9", 71.240, 63.268], ["M9", 71.240, 70.268], ["M9", 71.240, 77.268], ["M9", 71.240, 163.268], ["M9", 71.240, 170.268], ["M9", 71.240, 177.268], ["M9", 71.240, 263.268], ["M9", 71.240, 270.268], ["M9", 71.240, 277.268], ["M9", 121.240, 13.268], ["M9", 121.240, 20.268], ["M9", 121.240, 27.268], ["M9", 121.240, 113.268], ["M9", 121.240, 120.268], ["M9", 121.240, 127.268], ["M9", 121.240, 213.268], ["M9", 121.240, 220.268], ["M9", 121.240, 227.268], ["M9", 121.240, 313.268], ["M9", 121.240, 320.268], ["M9", 121.240, 327.268], ["M9", 171.240, 63.268], ["M9", 171.240, 70.268], ["M9", 171.240, 77.268], ["M9", 171.240, 163.268], ["M9", 171.240, 170.268], ["M9", 171.240, 177.268], ["M9", 171.240, 263.268], ["M9", 171.240, 270.268], ["M9", 171.240, 277.268], ["M9", 221.240, 13.268], ["M9", 221.240, 20.268], ["M9", 221.240, 27.268], ["M9", 221.240, 113.268], ["M9", 221.240, 120.268], ["M9", 221.240, 127.268], ["M9", 221.240, 213.268], ["M9", 221.240, 220.268], ["M9", 221.240, 227.268], ["M9", 221.240, 313.268], ["M9", 221.240, 320.268], ["M9", 221.240, 327.268], ["M9", 271.240, 63.268], ["M9", 271.240, 70.268], ["M9", 271.240, 77.268], ["M9", 271.240, 163.268], ["M9", 271.240, 170.268], ["M9", 271.240, 177.268], ["M9", 271.240, 263.268], ["M9", 271.240, 270.268], ["M9", 271.240, 277.268], ["M9", 321.240, 13.268], ["M9", 321.240, 20.268], ["M9", 321.240, 27.268], ["M9", 321.240, 113.268], ["M9", 321.240, 120.268], ["M9", 321.240, 127.268], ["M9", 321.240, 213.268], ["M9", 321.240, 220.268], ["M9", 321.240, 227.268], ["M9", 321.240, 313.268], ["M9", 321.240, 320.268], ["M9", 321.240, 327.268], ["M9", 371.240, 63.268], ["M9", 371.240, 70.268], ["M9", 371.240, 77.268], ["M9", 371.240, 163.268], ["M9", 371.240, 170.268], ["M9", 371.240, 177.268], ["M9", 371.240, 263.268], ["M9", 371.240, 270.268], ["M9", 371.240, 277.268], ["M9", 421.240, 13.268], ["M9", 421.240, 20.268], ["M9", 421.240, 27.268], ["M9", 421.240, 113.268], ["M9", 421.240, 120.268], ["M9", 421.240, 127.268], ["M9", 421.240, 213.268], ["M9", 421.240, 220.268], ["M9", 421.240, 227.268], ["M9", 421.240, 313.268], ["M9", 421.240, 320.268], ["M9", 421.240, 327.268], ["M9", 471.240, 63.268], ["M9", 471.240, 70.268], ["M9", 471.240, 77.268], ["M9", 471.240, 163.268], ["M9", 471.240, 170.268], ["M9", 471.240, 177.268], ["M9", 471.240, 263.268], ["M9", 471.240, 270.268], ["M9", 471.240, 277.268], ["M9", 521.240, 13.268], ["M9", 521.240, 20.268], ["M9", 521.240, 27.268], ["M9", 521.240, 113.268], ["M9", 521.240, 120.268], ["M9", 521.240, 127.268], ["M9", 521.240, 213.268], ["M9", 521.240, 220.268], ["M9", 521.240, 227.268], ["M9", 521.240, 313.268], ["M9", 521.240, 320.268], ["M9", 521.240, 327.268], ["M9", 571.240, 63.268], ["M9", 571.240, 70.268], ["M9", 571.240, 77.268], ["M9", 571.240, 163.268], ["M9", 571.240, 170.268], ["M9", 571.240, 177.268], ["M9", 571.240, 263.268], ["M9", 571.240, 270.268], ["M9", 571.240, 277.268], ["M9", 621.240, 13.268], ["M9", 621.240, 20.268], ["M9", 621.240, 27.268], ["M9", 621.240, 113.268], ["M9", 621.240, 120.268], ["M9", 621.240, 127.268], ["M9", 621.240, 213.268], ["M9", 621.240, 220.268], ["M9", 621.240, 227.268], ["M9", 621.240, 313.268], ["M9", 621.240, 320.268], ["M9", 621.240, 327.268], ["M9", 671.240, 63.268], ["M9", 671.240, 70.268], ["M9", 671.240, 77.268], ["M9", 671.240, 163.268], ["M9", 671.240, 170.268], ["M9", 671.240, 177.268], ["M9", 671.240, 263.268], ["M9", 671.240, 270.268], ["M9", 671.240, 277.268]]
sources.VSS = [["M9", 18.040, 63.268], ["M9", 18.040, 70.268], ["M9", 18.040, 77.268], ["M9", 18.040, 163.268], ["M9", 18.040, 170.268], ["M9", 18.040, 177.268], ["M9", 18.040, 263.268], ["M9", 18.040, 270.268], ["M9", 18.040, 277.268], ["M9", 68.040, 13.268], ["M9", 68.040, 20.268], ["M9", 68.040, 27.268], ["M9", 68.040, 113.268], ["M9", 68.040, 120.268], ["M9", 68.040, 127.268], ["M9", 68.040, 213.268], ["M9", 68.040, 220.268], ["M9", 68.040, 227.268], ["M9", 68.040, 313.268], ["M9", 68.040, 320.268], ["M9", 68.040, 327.268], ["M9", 118.040, 63.268], ["M9", 118.040, 70.268], ["M9", 118.040, 77.268], ["M9", 118.040, 163.268], ["M9", 118.040, 170.268], ["M9", 118.040, 177.268], ["M9", 118.040, 263.268], ["M9", 118.040, 270.268], ["M9", 118.040, 277.268], ["M9", 168.040, 13.268], ["M9", 168.040, 20.268], ["M9", 168.040, 27.268], ["M9", 168.040, 113.268], ["M9", 168.040, 120.268], ["M9", 168.040, 127.268], ["M9", 168.040, 213.268], ["M9", 168.040, 220.268], ["M9", 168.040, 227.268], ["M9", 168.040, 313.268], ["M9", 168.040, 320.268], ["M9", 168.040, 327.268], ["M9", 218.040, 63.268], ["M9", 218.040, 70.268], ["M9", 218.040, 77.268], ["M9", 218.040, 163.268], ["M9", 218.040, 170.268], ["M9", 218.040, 177.268], ["M9", 218.040, 263.268], ["M9", 218.040, 270.268], ["M9", 218.040, 277.268], ["M9", 268.040, 13.268], ["M9", 268.040, 20.268], ["M9", 268.040, 27.268], ["M9", 268.040, 113.268], ["M9", 268.040, 120.268], ["M9", 268.040, 127.268], ["M9", 268.040, 213.268], ["M9", 268.040, 220.268], ["M9", 268.040, 227.268], ["M9", 268.040, 313.268], ["M9", 268.040, 320.268], ["M9", 268.040, 327.268], ["M9", 318.040, 63.268], ["M9", 318.040, 70.268], ["M9", 318.040, 77.268], ["M9", 318.040, 163.268], ["M9", 318.040, 170.268], ["M9", 318.040, 177.268], ["M9", 318.040, 263.268], ["M9", 318.040, 270.268], ["M9", 318.040, 277.268], ["M9", 368.040, 13.268], ["M9", 368.040, 20.268], ["M9", 368.040, 27.268], ["M9", 368.040, 113.268], ["M9", 368.040, 120.268], ["M9", 368.040, 127.268], ["M9", 368.040, 213.268], ["M9", 368.040, 220.268], ["M9", 368.040, 227.268], ["M9", 368.040, 313.268], ["M9", 368.040, 320.268], ["M9", 368.040, 327.268], ["M9", 418.040, 63.268], ["M9", 418.040, 70.268], ["M9", 418.040, 77.268], ["M9", 418.040, 163.268], ["M9", 418.040, 170.268], ["M9", 418.040, 177.268], ["M9", 418.040, 263.268], ["M9", 418.040, 270.268], ["M9", 418.040, 277.268], ["M9", 468.040, 13.268], ["M9", 468.040, 20.268], ["M9", 468.040, 27.268], ["M9", 468.040, 113.268], ["M9", 468.040, 120.268], ["M9", 468.040, 127.268], ["M9", 468.040, 213.268], ["M9", 468.040, 220.268], ["M9", 468.040, 227.268], ["M9", 468.040, 313.268], ["M9", 468.040, 320.268], ["M9", 468.040, 327.268], ["M9", 518.040, 63.268], ["M9", 518.040, 70.268], ["M9", 518.040, 77.268], ["M9", 518.040, 163.268], ["M9", 518.040, 170.268], ["M9", 518.040, 177.268], ["M9", 518.040, 263.268], ["M9", 518.040, 270.268], ["M9", 518.040, 277.268], ["M9", 568.040, 13.268], ["M9", 568.040, 20.268], ["M9", 568.040, 27.268], ["M9", 568.040, 113.268], ["M9", 568.040, 120.268], ["M9", 568.040, 127.268], ["M9", 568.040, 213.268], ["M9", 568.040, 220.268], ["M9", 568.040, 227.268], ["M9", 568.040, 313.268], ["M9", 568.040, 320.268], ["M9", 568.040, 327.268], ["M9", 618.040, 63.268], ["M9", 618.040, 70.268], ["M9", 618.040, 77.268], ["M9", 618.040, 163.268], ["M9", 618.040, 170.268], ["M9", 618.040, 177.268], ["M9", 618.040, 263.268], ["M9", 618.040, 270.268], ["M9", 618.040, 277.268], ["M9", 668.040, 13.268], ["M9", 668.040, 20.268], ["M9", 668.040, 27.268], ["M9", 668.040, 113.268], ["M9", 668.040, 120.268], ["M9", 668.040, 127.268], ["M9", 668.040, 213.268], ["M9", 668.040, 220.268], ["M9", 668.040, 227.268], ["M9", 668.040, 313.268], ["M9", 668.040, 320.268], ["M9", 668.040, 327.268]]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# The top is laid out with a copy of the lane's abstract whose obstructions
# stop at the lane's outline (flow/top_lane_lef.py).
[[macro]]
name = "umnak_lane"
lef = "build/top/umnak_lane.lef"
gds = "$lane_views/final.gds"
lib = { slow = "$lane_views/umnak_lane_ss.lib", typical = "$lane_views/umnak_lane_tt.lib", fast = "$lane_views/umnak_lane_ff.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# AXI4-Lite addresses are byte addresses of 32-bit registers, and every access
# is a whole word, so the two low address bits select nothing.
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "byte address bits below the 32-bit word, unused by word-wide registers"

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
