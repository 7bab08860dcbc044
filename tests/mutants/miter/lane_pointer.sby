[tasks]
proof
reach
outputs

[options]
multiclock on
timeout 900
proof: mode prove
proof: depth 6
reach: mode cover
reach: depth 24
outputs: mode bmc
outputs: depth 60

[engines]
proof: smtbmc yices
reach: smtbmc yices
outputs: abc bmc3

[script]
proof: read_slang --top lane_pointer_miter -D HOLD2_INVARIANTS clock_gate_cell.sv clock_gate.sv lane_pointer.sv lane_pointer_mutant.sv lane_pointer_miter.sv
reach: read_slang --top lane_pointer_miter -D HOLD2_COVER clock_gate_cell.sv clock_gate.sv lane_pointer.sv lane_pointer_mutant.sv lane_pointer_miter.sv
outputs: read_slang --top lane_pointer_miter clock_gate_cell.sv clock_gate.sv lane_pointer.sv lane_pointer_mutant.sv lane_pointer_miter.sv
read_verilog -formal miter_clock.v
prep -top miter_clock

[files]
src/clock_gate_cell.sv
src/clock_gate.sv
src/lane_pointer.sv
src/lane_pointer_mutant.sv
lane_pointer_miter.sv
miter_clock.v
