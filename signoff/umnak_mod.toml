include = "signoff/umnak_mod.limits.toml"
design = "designs/umnak_mod.json"

# axi_clk comes from core_clk's synthesizer at half the rate, edge-aligned,
# and the constraints time the two together.
related_clocks = [["axi_clk", "core_clk"]]

# Where the lane's layout and its timing views are
[vars]
lane_views = "build/lane"
signoff_views = "build/views"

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
sources.VDD = [["M9", 8.665, 13.268], ["M9", 8.665, 20.268], ["M9", 8.665, 27.268], ["M9", 14.915, 13.268], ["M9", 14.915, 20.268], ["M9", 14.915, 27.268], ["M9", 8.665, 113.268], ["M9", 8.665, 120.268], ["M9", 8.665, 127.268], ["M9", 14.915, 113.268], ["M9", 14.915, 120.268], ["M9", 14.915, 127.268], ["M9", 8.665, 213.268], ["M9", 8.665, 220.268], ["M9", 8.665, 227.268], ["M9", 14.915, 213.268], ["M9", 14.915, 220.268], ["M9", 14.915, 227.268], ["M9", 8.665, 313.268], ["M9", 8.665, 320.268], ["M9", 8.665, 327.268], ["M9", 14.915, 313.268], ["M9", 14.915, 320.268], ["M9", 14.915, 327.268], ["M9", 64.915, 63.268], ["M9", 64.915, 70.268], ["M9", 64.915, 77.268], ["M9", 71.165, 63.268], ["M9", 71.165, 70.268], ["M9", 71.165, 77.268], ["M9", 64.915, 163.268], ["M9", 64.915, 170.268], ["M9", 64.915, 177.268], ["M9", 71.165, 163.268], ["M9", 71.165, 170.268], ["M9", 71.165, 177.268], ["M9", 64.915, 263.268], ["M9", 64.915, 270.268], ["M9", 64.915, 277.268], ["M9", 71.165, 263.268], ["M9", 71.165, 270.268], ["M9", 71.165, 277.268], ["M9", 108.665, 13.268], ["M9", 108.665, 20.268], ["M9", 108.665, 27.268], ["M9", 114.915, 13.268], ["M9", 114.915, 20.268], ["M9", 114.915, 27.268], ["M9", 108.665, 113.268], ["M9", 108.665, 120.268], ["M9", 108.665, 127.268], ["M9", 114.915, 113.268], ["M9", 114.915, 120.268], ["M9", 114.915, 127.268], ["M9", 108.665, 213.268], ["M9", 108.665, 220.268], ["M9", 108.665, 227.268], ["M9", 114.915, 213.268], ["M9", 114.915, 220.268], ["M9", 114.915, 227.268], ["M9", 108.665, 313.268], ["M9", 108.665, 320.268], ["M9", 108.665, 327.268], ["M9", 114.915, 313.268], ["M9", 114.915, 320.268], ["M9", 114.915, 327.268], ["M9", 158.665, 63.268], ["M9", 158.665, 70.268], ["M9", 158.665, 77.268], ["M9", 164.915, 63.268], ["M9", 164.915, 70.268], ["M9", 164.915, 77.268], ["M9", 158.665, 163.268], ["M9", 158.665, 170.268], ["M9", 158.665, 177.268], ["M9", 164.915, 163.268], ["M9", 164.915, 170.268], ["M9", 164.915, 177.268], ["M9", 158.665, 263.268], ["M9", 158.665, 270.268], ["M9", 158.665, 277.268], ["M9", 164.915, 263.268], ["M9", 164.915, 270.268], ["M9", 164.915, 277.268], ["M9", 208.665, 13.268], ["M9", 208.665, 20.268], ["M9", 208.665, 27.268], ["M9", 214.915, 13.268], ["M9", 214.915, 20.268], ["M9", 214.915, 27.268], ["M9", 208.665, 113.268], ["M9", 208.665, 120.268], ["M9", 208.665, 127.268], ["M9", 214.915, 113.268], ["M9", 214.915, 120.268], ["M9", 214.915, 127.268], ["M9", 208.665, 213.268], ["M9", 208.665, 220.268], ["M9", 208.665, 227.268], ["M9", 214.915, 213.268], ["M9", 214.915, 220.268], ["M9", 214.915, 227.268], ["M9", 208.665, 313.268], ["M9", 208.665, 320.268], ["M9", 208.665, 327.268], ["M9", 214.915, 313.268], ["M9", 214.915, 320.268], ["M9", 214.915, 327.268], ["M9", 258.665, 63.268], ["M9", 258.665, 70.268], ["M9", 258.665, 77.268], ["M9", 264.915, 63.268], ["M9", 264.915, 70.268], ["M9", 264.915, 77.268], ["M9", 258.665, 163.268], ["M9", 258.665, 170.268], ["M9", 258.665, 177.268], ["M9", 264.915, 163.268], ["M9", 264.915, 170.268], ["M9", 264.915, 177.268], ["M9", 258.665, 263.268], ["M9", 258.665, 270.268], ["M9", 258.665, 277.268], ["M9", 264.915, 263.268], ["M9", 264.915, 270.268], ["M9", 264.915, 277.268], ["M9", 308.665, 13.268], ["M9", 308.665, 20.268], ["M9", 308.665, 27.268], ["M9", 314.915, 13.268], ["M9", 314.915, 20.268], ["M9", 314.915, 27.268], ["M9", 308.665, 113.268], ["M9", 308.665, 120.268], ["M9", 308.665, 127.268], ["M9", 314.915, 113.268], ["M9", 314.915, 120.268], ["M9", 314.915, 127.268], ["M9", 308.665, 213.268], ["M9", 308.665, 220.268], ["M9", 308.665, 227.268], ["M9", 314.915, 213.268], ["M9", 314.915, 220.268], ["M9", 314.915, 227.268], ["M9", 308.665, 313.268], ["M9", 308.665, 320.268], ["M9", 308.665, 327.268], ["M9", 314.915, 313.268], ["M9", 314.915, 320.268], ["M9", 314.915, 327.268], ["M9", 358.665, 63.268], ["M9", 358.665, 70.268], ["M9", 358.665, 77.268], ["M9", 364.915, 63.268], ["M9", 364.915, 70.268], ["M9", 364.915, 77.268], ["M9", 358.665, 163.268], ["M9", 358.665, 170.268], ["M9", 358.665, 177.268], ["M9", 364.915, 163.268], ["M9", 364.915, 170.268], ["M9", 364.915, 177.268], ["M9", 358.665, 263.268], ["M9", 358.665, 270.268], ["M9", 358.665, 277.268], ["M9", 364.915, 263.268], ["M9", 364.915, 270.268], ["M9", 364.915, 277.268], ["M9", 408.665, 13.268], ["M9", 408.665, 20.268], ["M9", 408.665, 27.268], ["M9", 414.915, 13.268], ["M9", 414.915, 20.268], ["M9", 414.915, 27.268], ["M9", 408.665, 113.268], ["M9", 408.665, 120.268], ["M9", 408.665, 127.268], ["M9", 414.915, 113.268], ["M9", 414.915, 120.268], ["M9", 414.915, 127.268], ["M9", 408.665, 213.268], ["M9", 408.665, 220.268], ["M9", 408.665, 227.268], ["M9", 414.915, 213.268], ["M9", 414.915, 220.268], ["M9", 414.915, 227.268], ["M9", 408.665, 313.268], ["M9", 408.665, 320.268], ["M9", 408.665, 327.268], ["M9", 414.915, 313.268], ["M9", 414.915, 320.268], ["M9", 414.915, 327.268], ["M9", 458.665, 63.268], ["M9", 458.665, 70.268], ["M9", 458.665, 77.268], ["M9", 464.915, 63.268], ["M9", 464.915, 70.268], ["M9", 464.915, 77.268], ["M9", 458.665, 163.268], ["M9", 458.665, 170.268], ["M9", 458.665, 177.268], ["M9", 464.915, 163.268], ["M9", 464.915, 170.268], ["M9", 464.915, 177.268], ["M9", 458.665, 263.268], ["M9", 458.665, 270.268], ["M9", 458.665, 277.268], ["M9", 464.915, 263.268], ["M9", 464.915, 270.268], ["M9", 464.915, 277.268], ["M9", 508.665, 13.268], ["M9", 508.665, 20.268], ["M9", 508.665, 27.268], ["M9", 514.915, 13.268], ["M9", 514.915, 20.268], ["M9", 514.915, 27.268], ["M9", 508.665, 113.268], ["M9", 508.665, 120.268], ["M9", 508.665, 127.268], ["M9", 514.915, 113.268], ["M9", 514.915, 120.268], ["M9", 514.915, 127.268], ["M9", 508.665, 213.268], ["M9", 508.665, 220.268], ["M9", 508.665, 227.268], ["M9", 514.915, 213.268], ["M9", 514.915, 220.268], ["M9", 514.915, 227.268], ["M9", 508.665, 313.268], ["M9", 508.665, 320.268], ["M9", 508.665, 327.268], ["M9", 514.915, 313.268], ["M9", 514.915, 320.268], ["M9", 514.915, 327.268], ["M9", 558.665, 63.268], ["M9", 558.665, 70.268], ["M9", 558.665, 77.268], ["M9", 564.915, 63.268], ["M9", 564.915, 70.268], ["M9", 564.915, 77.268], ["M9", 558.665, 163.268], ["M9", 558.665, 170.268], ["M9", 558.665, 177.268], ["M9", 564.915, 163.268], ["M9", 564.915, 170.268], ["M9", 564.915, 177.268], ["M9", 558.665, 263.268], ["M9", 558.665, 270.268], ["M9", 558.665, 277.268], ["M9", 564.915, 263.268], ["M9", 564.915, 270.268], ["M9", 564.915, 277.268], ["M9", 608.665, 13.268], ["M9", 608.665, 20.268], ["M9", 608.665, 27.268], ["M9", 614.915, 13.268], ["M9", 614.915, 20.268], ["M9", 614.915, 27.268], ["M9", 608.665, 113.268], ["M9", 608.665, 120.268], ["M9", 608.665, 127.268], ["M9", 614.915, 113.268], ["M9", 614.915, 120.268], ["M9", 614.915, 127.268], ["M9", 608.665, 213.268], ["M9", 608.665, 220.268], ["M9", 608.665, 227.268], ["M9", 614.915, 213.268], ["M9", 614.915, 220.268], ["M9", 614.915, 227.268], ["M9", 608.665, 313.268], ["M9", 608.665, 320.268], ["M9", 608.665, 327.268], ["M9", 614.915, 313.268], ["M9", 614.915, 320.268], ["M9", 614.915, 327.268], ["M9", 658.665, 63.268], ["M9", 658.665, 70.268], ["M9", 658.665, 77.268], ["M9", 664.915, 63.268], ["M9", 664.915, 70.268], ["M9", 664.915, 77.268], ["M9", 658.665, 163.268], ["M9", 658.665, 170.268], ["M9", 658.665, 177.268], ["M9", 664.915, 163.268], ["M9", 664.915, 170.268], ["M9", 664.915, 177.268], ["M9", 658.665, 263.268], ["M9", 658.665, 270.268], ["M9", 658.665, 277.268], ["M9", 664.915, 263.268], ["M9", 664.915, 270.268], ["M9", 664.915, 277.268]]
sources.VSS = [["M9", 11.790, 63.268], ["M9", 11.790, 70.268], ["M9", 11.790, 77.268], ["M9", 18.040, 63.268], ["M9", 18.040, 70.268], ["M9", 18.040, 77.268], ["M9", 11.790, 163.268], ["M9", 11.790, 170.268], ["M9", 11.790, 177.268], ["M9", 18.040, 163.268], ["M9", 18.040, 170.268], ["M9", 18.040, 177.268], ["M9", 11.790, 263.268], ["M9", 11.790, 270.268], ["M9", 11.790, 277.268], ["M9", 18.040, 263.268], ["M9", 18.040, 270.268], ["M9", 18.040, 277.268], ["M9", 61.790, 13.268], ["M9", 61.790, 20.268], ["M9", 61.790, 27.268], ["M9", 68.040, 13.268], ["M9", 68.040, 20.268], ["M9", 68.040, 27.268], ["M9", 61.790, 113.268], ["M9", 61.790, 120.268], ["M9", 61.790, 127.268], ["M9", 68.040, 113.268], ["M9", 68.040, 120.268], ["M9", 68.040, 127.268], ["M9", 61.790, 213.268], ["M9", 61.790, 220.268], ["M9", 61.790, 227.268], ["M9", 68.040, 213.268], ["M9", 68.040, 220.268], ["M9", 68.040, 227.268], ["M9", 61.790, 313.268], ["M9", 61.790, 320.268], ["M9", 61.790, 327.268], ["M9", 68.040, 313.268], ["M9", 68.040, 320.268], ["M9", 68.040, 327.268], ["M9", 111.790, 63.268], ["M9", 111.790, 70.268], ["M9", 111.790, 77.268], ["M9", 118.040, 63.268], ["M9", 118.040, 70.268], ["M9", 118.040, 77.268], ["M9", 111.790, 163.268], ["M9", 111.790, 170.268], ["M9", 111.790, 177.268], ["M9", 118.040, 163.268], ["M9", 118.040, 170.268], ["M9", 118.040, 177.268], ["M9", 111.790, 263.268], ["M9", 111.790, 270.268], ["M9", 111.790, 277.268], ["M9", 118.040, 263.268], ["M9", 118.040, 270.268], ["M9", 118.040, 277.268], ["M9", 161.790, 13.268], ["M9", 161.790, 20.268], ["M9", 161.790, 27.268], ["M9", 168.040, 13.268], ["M9", 168.040, 20.268], ["M9", 168.040, 27.268], ["M9", 161.790, 113.268], ["M9", 161.790, 120.268], ["M9", 161.790, 127.268], ["M9", 168.040, 113.268], ["M9", 168.040, 120.268], ["M9", 168.040, 127.268], ["M9", 161.790, 213.268], ["M9", 161.790, 220.268], ["M9", 161.790, 227.268], ["M9", 168.040, 213.268], ["M9", 168.040, 220.268], ["M9", 168.040, 227.268], ["M9", 161.790, 313.268], ["M9", 161.790, 320.268], ["M9", 161.790, 327.268], ["M9", 168.040, 313.268], ["M9", 168.040, 320.268], ["M9", 168.040, 327.268], ["M9", 211.790, 63.268], ["M9", 211.790, 70.268], ["M9", 211.790, 77.268], ["M9", 218.040, 63.268], ["M9", 218.040, 70.268], ["M9", 218.040, 77.268], ["M9", 211.790, 163.268], ["M9", 211.790, 170.268], ["M9", 211.790, 177.268], ["M9", 218.040, 163.268], ["M9", 218.040, 170.268], ["M9", 218.040, 177.268], ["M9", 211.790, 263.268], ["M9", 211.790, 270.268], ["M9", 211.790, 277.268], ["M9", 218.040, 263.268], ["M9", 218.040, 270.268], ["M9", 218.040, 277.268], ["M9", 261.790, 13.268], ["M9", 261.790, 20.268], ["M9", 261.790, 27.268], ["M9", 268.040, 13.268], ["M9", 268.040, 20.268], ["M9", 268.040, 27.268], ["M9", 261.790, 113.268], ["M9", 261.790, 120.268], ["M9", 261.790, 127.268], ["M9", 268.040, 113.268], ["M9", 268.040, 120.268], ["M9", 268.040, 127.268], ["M9", 261.790, 213.268], ["M9", 261.790, 220.268], ["M9", 261.790, 227.268], ["M9", 268.040, 213.268], ["M9", 268.040, 220.268], ["M9", 268.040, 227.268], ["M9", 261.790, 313.268], ["M9", 261.790, 320.268], ["M9", 261.790, 327.268], ["M9", 268.040, 313.268], ["M9", 268.040, 320.268], ["M9", 268.040, 327.268], ["M9", 311.790, 63.268], ["M9", 311.790, 70.268], ["M9", 311.790, 77.268], ["M9", 318.040, 63.268], ["M9", 318.040, 70.268], ["M9", 318.040, 77.268], ["M9", 311.790, 163.268], ["M9", 311.790, 170.268], ["M9", 311.790, 177.268], ["M9", 318.040, 163.268], ["M9", 318.040, 170.268], ["M9", 318.040, 177.268], ["M9", 311.790, 263.268], ["M9", 311.790, 270.268], ["M9", 311.790, 277.268], ["M9", 318.040, 263.268], ["M9", 318.040, 270.268], ["M9", 318.040, 277.268], ["M9", 361.790, 13.268], ["M9", 361.790, 20.268], ["M9", 361.790, 27.268], ["M9", 368.040, 13.268], ["M9", 368.040, 20.268], ["M9", 368.040, 27.268], ["M9", 361.790, 113.268], ["M9", 361.790, 120.268], ["M9", 361.790, 127.268], ["M9", 368.040, 113.268], ["M9", 368.040, 120.268], ["M9", 368.040, 127.268], ["M9", 361.790, 213.268], ["M9", 361.790, 220.268], ["M9", 361.790, 227.268], ["M9", 368.040, 213.268], ["M9", 368.040, 220.268], ["M9", 368.040, 227.268], ["M9", 361.790, 313.268], ["M9", 361.790, 320.268], ["M9", 361.790, 327.268], ["M9", 368.040, 313.268], ["M9", 368.040, 320.268], ["M9", 368.040, 327.268], ["M9", 411.790, 63.268], ["M9", 411.790, 70.268], ["M9", 411.790, 77.268], ["M9", 418.040, 63.268], ["M9", 418.040, 70.268], ["M9", 418.040, 77.268], ["M9", 411.790, 163.268], ["M9", 411.790, 170.268], ["M9", 411.790, 177.268], ["M9", 418.040, 163.268], ["M9", 418.040, 170.268], ["M9", 418.040, 177.268], ["M9", 411.790, 263.268], ["M9", 411.790, 270.268], ["M9", 411.790, 277.268], ["M9", 418.040, 263.268], ["M9", 418.040, 270.268], ["M9", 418.040, 277.268], ["M9", 461.790, 13.268], ["M9", 461.790, 20.268], ["M9", 461.790, 27.268], ["M9", 468.040, 13.268], ["M9", 468.040, 20.268], ["M9", 468.040, 27.268], ["M9", 461.790, 113.268], ["M9", 461.790, 120.268], ["M9", 461.790, 127.268], ["M9", 468.040, 113.268], ["M9", 468.040, 120.268], ["M9", 468.040, 127.268], ["M9", 461.790, 213.268], ["M9", 461.790, 220.268], ["M9", 461.790, 227.268], ["M9", 468.040, 213.268], ["M9", 468.040, 220.268], ["M9", 468.040, 227.268], ["M9", 461.790, 313.268], ["M9", 461.790, 320.268], ["M9", 461.790, 327.268], ["M9", 468.040, 313.268], ["M9", 468.040, 320.268], ["M9", 468.040, 327.268], ["M9", 511.790, 63.268], ["M9", 511.790, 70.268], ["M9", 511.790, 77.268], ["M9", 518.040, 63.268], ["M9", 518.040, 70.268], ["M9", 518.040, 77.268], ["M9", 511.790, 163.268], ["M9", 511.790, 170.268], ["M9", 511.790, 177.268], ["M9", 518.040, 163.268], ["M9", 518.040, 170.268], ["M9", 518.040, 177.268], ["M9", 511.790, 263.268], ["M9", 511.790, 270.268], ["M9", 511.790, 277.268], ["M9", 518.040, 263.268], ["M9", 518.040, 270.268], ["M9", 518.040, 277.268], ["M9", 561.790, 13.268], ["M9", 561.790, 20.268], ["M9", 561.790, 27.268], ["M9", 568.040, 13.268], ["M9", 568.040, 20.268], ["M9", 568.040, 27.268], ["M9", 561.790, 113.268], ["M9", 561.790, 120.268], ["M9", 561.790, 127.268], ["M9", 568.040, 113.268], ["M9", 568.040, 120.268], ["M9", 568.040, 127.268], ["M9", 561.790, 213.268], ["M9", 561.790, 220.268], ["M9", 561.790, 227.268], ["M9", 568.040, 213.268], ["M9", 568.040, 220.268], ["M9", 568.040, 227.268], ["M9", 561.790, 313.268], ["M9", 561.790, 320.268], ["M9", 561.790, 327.268], ["M9", 568.040, 313.268], ["M9", 568.040, 320.268], ["M9", 568.040, 327.268], ["M9", 611.790, 63.268], ["M9", 611.790, 70.268], ["M9", 611.790, 77.268], ["M9", 618.040, 63.268], ["M9", 618.040, 70.268], ["M9", 618.040, 77.268], ["M9", 611.790, 163.268], ["M9", 611.790, 170.268], ["M9", 611.790, 177.268], ["M9", 618.040, 163.268], ["M9", 618.040, 170.268], ["M9", 618.040, 177.268], ["M9", 611.790, 263.268], ["M9", 611.790, 270.268], ["M9", 611.790, 277.268], ["M9", 618.040, 263.268], ["M9", 618.040, 270.268], ["M9", 618.040, 277.268], ["M9", 661.790, 13.268], ["M9", 661.790, 20.268], ["M9", 661.790, 27.268], ["M9", 668.040, 13.268], ["M9", 668.040, 20.268], ["M9", 668.040, 27.268], ["M9", 661.790, 113.268], ["M9", 661.790, 120.268], ["M9", 661.790, 127.268], ["M9", 668.040, 113.268], ["M9", 668.040, 120.268], ["M9", 668.040, 127.268], ["M9", 661.790, 213.268], ["M9", 661.790, 220.268], ["M9", 661.790, 227.268], ["M9", 668.040, 213.268], ["M9", 668.040, 220.268], ["M9", 668.040, 227.268], ["M9", 661.790, 313.268], ["M9", 661.790, 320.268], ["M9", 661.790, 327.268], ["M9", 668.040, 313.268], ["M9", 668.040, 320.268], ["M9", 668.040, 327.268]]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

# Release 1.3's power goal, the block with its lanes and the top's clocks
# gated (release 1.2: 287.1 mW)
[[goal]]
figure = "power_mw"
max = 250.0

# The top is laid out with a copy of the lane's abstract whose obstructions
# stop at the lane's outline (flow/top_lane_lef.py). Its timing views are the
# hand-off ones, made on the lane's sign-off parasitics (scripts/parasitics.mk).
[[macro]]
name = "umnak_lane"
lef = "build/top/umnak_lane.lef"
gds = "$lane_views/final.gds"
lib = { slow = "$signoff_views/umnak_lane_ss.lib", typical = "$signoff_views/umnak_lane_tt.lib", fast = "$signoff_views/umnak_lane_ff.lib" }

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
# The raw core and AXI reset ports also gate the handshake outputs, but only
# combinationally: no register reads them except its synchronizer's first stage.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "dac_rst_n*"]
modes = ["func"]
reason = "asynchronous reset ports, each taken through the two-flop synchronizer of its own domain, and axi_rst_n also through one of core_clk, which the AXI4-Lite slave reads before it issues an access"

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
from = ["g_out*.u_fifo.g_word*.word"]
reason = "FIFO words, read only at addresses that the synchronized write pointer has passed"

# Hand-off views, committed under views/ and rebuilt by make handoff-views
[[rebuilt]]
committed = "views/umnak_mod/umnak_mod.lef"
built = "build/handoff/umnak_mod/umnak_mod.lef"

[[rebuilt]]
committed = "views/umnak_mod/umnak_mod_*.lib"
built = "build/handoff/umnak_mod/umnak_mod_*.lib"

[[rebuilt]]
committed = "views/umnak_mod/umnak_mod.*.sdc"
built = "build/handoff/umnak_mod/umnak_mod.*.sdc"

# Faults
# Each patch plants one bug in the design's own rules, and the bench run named
# must fail on it.
[[fault]]
name = "symbol_framing_unheld"
patch = "tests/faults/symbol_framing_unheld.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "header_framing_unheld"
patch = "tests/faults/header_framing_unheld.patch"
fails = "bench:run/test=framing"

[[fault]]
name = "stream_ready_no_raw_reset"
patch = "tests/faults/stream_ready_no_raw_reset.patch"
fails = "bench:run/test=reset_core"

[[fault]]
name = "axil_ready_no_raw_reset"
patch = "tests/faults/axil_ready_no_raw_reset.patch"
fails = "bench:run/test=reset_axi"

[[fault]]
name = "fifo_flush_without_ack"
patch = "tests/faults/fifo_flush_without_ack.patch"
fails = "bench:run/test=fifo_slip"

[[fault]]
name = "fifo_overflow_no_flush"
patch = "tests/faults/fifo_overflow_no_flush.patch"
fails = "bench:run/test=fifo_slip"

[[fault]]
name = "fifo_underflow_no_flush"
patch = "tests/faults/fifo_underflow_no_flush.patch"
fails = "bench:run/test=reset_dac"

[[fault]]
name = "slot_swap_on_partial_header"
patch = "tests/faults/slot_swap_on_partial_header.patch"
fails = "bench:run/test=header_late"

[[fault]]
name = "header_skip_first_word_only"
patch = "tests/faults/header_skip_first_word_only.patch"
fails = "bench:run/test=header_late"

[[fault]]
name = "twiddle_gate_no_config"
patch = "tests/faults/twiddle_gate_no_config.patch"
fails = "bench:run/test=loads"

[[fault]]
name = "coef_gate_no_config"
patch = "tests/faults/coef_gate_no_config.patch"
fails = "bench:run/test=loads"

[[fault]]
name = "buffer_gate_by_role"
patch = "tests/faults/buffer_gate_by_role.patch"
fails = "bench:run/test=drift"

[[fault]]
name = "rotator_gate_late"
patch = "tests/faults/rotator_gate_late.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "slot_swap_any_start"
patch = "tests/faults/slot_swap_any_start.patch"
fails = "bench:run/test=workload"

# Beam mute (MUTE at 0x0024), from release 1.1
[[fault]]
name = "mute_wrong_beam"
patch = "tests/faults/mute_wrong_beam.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "mute_drops_valid"
patch = "tests/faults/mute_drops_valid.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "mute_split_word"
patch = "tests/faults/mute_split_word.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "mute_kept_by_core_reset"
patch = "tests/faults/mute_kept_by_core_reset.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "mute_late_high_fifo"
patch = "tests/faults/mute_late_high_fifo.patch"
fails = "bench:run/test=drift"

# Clock gates of the top (release 1.3)
[[fault]]
name = "control_gate_no_reset"
patch = "tests/faults/control_gate_no_reset.patch"
fails = "bench:run/test=registers"

[[fault]]
name = "grid_write_gate_no_south"
patch = "tests/faults/grid_write_gate_no_south.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "fifo_word_gate_wrong_word"
patch = "tests/faults/fifo_word_gate_wrong_word.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "slot_gate_no_header_write"
patch = "tests/faults/slot_gate_no_header_write.patch"
fails = "bench:run/test=workload"
