// The lane pointer and a mutant of it side by side, on the same inputs and from the same
// power-up state, with the first cycle a reset. A clock cycle is two solver steps, and each
// clock gate keeps the latch of the cell model. Every output must match in every step.
// HOLD2_INVARIANTS adds what induction needs for pointer_drop_hold2: after the first reset
// every register matches but bit 2 of pointer_drop, which matches after the step 5 and
// step 7 edges (step_q 6 and 8) and is inverted after the step 6 edge (step_q 7).
module lane_pointer_miter (
  input  logic        clk,
  input  logic        first,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        sym_start,
  input  logic        entry_valid,
  input  logic [63:0] entry_data
);

  typedef struct packed {
    logic [3:0]  step;
    logic        making;
    logic        desc_anchored;
    logic        desc_in_window;
    logic        desc_sel;
    logic [7:0]  desc_word;
    logic [1:0]  desc_lane;
    logic        desc_prefix;
    logic [5:0]  desc_phase;
    logic [19:0] sample_theta;
    logic        window_event;
    logic        delay_event;
  } outputs_t;

  outputs_t golden_out;
  outputs_t mutant_out;

  lane_pointer #(.TAPS(12)) golden (
    .clk, .rst, .test_enable, .sym_start, .entry_valid, .entry_data,
    .step           (golden_out.step),
    .making         (golden_out.making),
    .desc_anchored  (golden_out.desc_anchored),
    .desc_in_window (golden_out.desc_in_window),
    .desc_sel       (golden_out.desc_sel),
    .desc_word      (golden_out.desc_word),
    .desc_lane      (golden_out.desc_lane),
    .desc_prefix    (golden_out.desc_prefix),
    .desc_phase     (golden_out.desc_phase),
    .sample_theta   (golden_out.sample_theta),
    .window_event   (golden_out.window_event),
    .delay_event    (golden_out.delay_event)
  );

  lane_pointer_mutant #(.TAPS(12)) mutant (
    .clk, .rst, .test_enable, .sym_start, .entry_valid, .entry_data,
    .step           (mutant_out.step),
    .making         (mutant_out.making),
    .desc_anchored  (mutant_out.desc_anchored),
    .desc_in_window (mutant_out.desc_in_window),
    .desc_sel       (mutant_out.desc_sel),
    .desc_word      (mutant_out.desc_word),
    .desc_lane      (mutant_out.desc_lane),
    .desc_prefix    (mutant_out.desc_prefix),
    .desc_phase     (mutant_out.desc_phase),
    .sample_theta   (mutant_out.sample_theta),
    .window_event   (mutant_out.window_event),
    .delay_event    (mutant_out.delay_event)
  );

  // Registers of the unit, and the latches of its clock gates
  `define UNIT_STATE(unit) { \
    unit.step_q, unit.sample_q, unit.playing, \
    unit.pend_valid, unit.pend_clamp, unit.pend_delay, unit.pend_target, \
    unit.pend_doppler, unit.pend_rate, unit.pend_change, \
    unit.rate_sum, unit.step_sum, unit.pointer_low, \
    unit.pointer_next, unit.rate_next, unit.theta_next, \
    unit.drop_anchored, unit.drop_corrects, unit.diff_low, unit.correction_drop, \
    unit.next_start, unit.drop_start, unit.next_ok, unit.next_sel, unit.next_offset, \
    unit.next_desc, unit.drop_ok, unit.drop_sel, unit.drop_offset, \
    unit.pointer, unit.rate, unit.correction, unit.change, unit.doppler, \
    unit.theta, unit.anchored, unit.next_committed, unit.drop_committed, \
    unit.pointer_drop_committed, unit.correction_committed, unit.anchored_committed, \
    unit.sample_theta, unit.window_event, unit.delay_event, \
    unit.u_cg_walk.u_cell.open, unit.u_cg_check.u_cell.open, \
    unit.u_cg_commit.u_cell.open, unit.u_cg_theta.u_cell.open}

  // Both copies power up alike, in any state, and the first cycle is a reset.
  always_comb begin
    if (first) begin
      assume (`UNIT_STATE(golden) == `UNIT_STATE(mutant));
      assume (golden.pointer_drop == mutant.pointer_drop);
      assume (rst);
    end
  end

  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    assert (golden_out == mutant_out);
  end

`ifdef HOLD2_INVARIANTS
  logic [41:0] drop_difference;

  assign drop_difference = golden.pointer_drop ^ mutant.pointer_drop;

  always_comb begin
    assert (first || reset_done);
    if (reset_done) begin
      assert (`UNIT_STATE(golden) == `UNIT_STATE(mutant));
      assert ((drop_difference & ~42'd4) == '0);
      if (golden.step_q == 4'd6 || golden.step_q == 4'd8) begin
        assert (drop_difference == '0);
      end
      if (golden.step_q == 4'd7) begin
        assert (drop_difference == 42'd4);
      end
    end
  end
`endif

  // The mutant's bit is inverted after a step 6 edge of the check clock.
`ifdef HOLD2_COVER
  always_comb begin
    cover (reset_done && golden.step_q == 4'd7 && golden.pointer_drop[2] != mutant.pointer_drop[2]);
  end
`endif

endmodule
