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

# The lane's clock gates take scan_en as their test enable, and the lane has
# no reset bypass, so its test mode drives nothing. The port stays so that
# every lane is wired alike at the top.
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the clock gates' test enable is scan_en, and no reset bypass in the lane reads the test mode"

# Release 1.3's power goal, with the coefficient table gated (release 1.2:
# 26.50 mW)
[[goal]]
figure = "power_mw"
max = 25.0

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

# Faults
# The bench is the top's testbench, so the faults planted in the top's RTL
# fail the same runs here.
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

# No bench run catches a gate that loses its reset term, since the bench
# starts every register at its reset value. The four-state reset check does.
[[fault]]
name = "gate_without_reset"
patch = "tests/faults/gate_without_reset.patch"
command = "make --no-print-directory lane-reset"
says = "FAIL lane_reset: u_interpolator.u_pointer.pointer is"

[[fault]]
name = "slot_swap_any_start"
patch = "tests/faults/slot_swap_any_start.patch"
fails = "bench:run/test=workload"
