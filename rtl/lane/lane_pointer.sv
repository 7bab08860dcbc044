// Read pointer of the interpolator, its symbol-start handling and the rotator phase.
//
// A 9-cycle slot counter runs all the time. In every slot the pointer of the next sample
// is worked out one add at a time, together with the pointer that a symbol start would
// give (dropped by one symbol, or the target when not yet anchored), and both are turned
// into a read position. The results are taken at the end of the slot, so a symbol start in
// any cycle finds a consistent candidate and sample 0 is read in the very next cycle.
module lane_pointer #(
  parameter int TAPS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        sym_start,

  input  logic        entry_valid,
  input  logic [63:0] entry_data,

  output logic [3:0]  step,
  output logic        making,
  output logic        desc_anchored,
  output logic        desc_in_window,
  output logic        desc_sel,
  output logic [7:0]  desc_word,
  output logic [1:0]  desc_lane,
  output logic        desc_prefix,
  output logic [5:0]  desc_phase,
  output logic [19:0] sample_theta,

  output logic        window_event,
  output logic        delay_event
);

  localparam logic signed [14:0] OFFSET     = 15'(TAPS / 2 - 1);
  localparam logic signed [14:0] LAST_START = 15'(2191 - (TAPS - 1));

  typedef struct packed {
    logic       anchored;
    logic       in_window;
    logic       sel;
    logic [7:0] word;
    logic [1:0] lane;
    logic       prefix;
    logic [5:0] phase;
  } desc_t;

  // slot sequence
  logic [3:0]  step_q;
  logic [10:0] sample_q;
  logic        playing;
  logic        slot_end;

  assign step     = sym_start ? 4'd0 : step_q;
  assign making   = sym_start | playing;
  assign slot_end = (step == 4'd8);

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q   <= '0;
      sample_q <= '0;
      playing  <= 1'b0;
    end else begin
      step_q <= slot_end ? 4'd0 : step + 4'd1;
      if (sym_start) begin
        playing  <= 1'b1;
        sample_q <= '0;
      end else if (slot_end && playing) begin
        playing  <= (sample_q != 11'd1095);
        sample_q <= sample_q + 11'd1;
      end
    end
  end

  // pending entry
  logic        pend_valid;
  logic        pend_clamp;
  logic [15:0] pend_delay;
  logic [41:0] pend_target;
  logic [15:0] pend_doppler;
  logic [15:0] pend_rate;
  logic [15:0] pend_change;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
    end else begin
      pend_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    pend_doppler <= entry_data[15:0];
    pend_clamp   <= (entry_data[31:16] > 16'd34560);
    pend_delay   <= (entry_data[31:16] > 16'd34560) ? 16'd34560 : entry_data[31:16];
    pend_rate    <= entry_data[47:32];
    pend_change  <= entry_data[63:48];
    pend_target  <= (42'd1088 << 28) - {3'b000, pend_delay, 23'd0};
  end

  // Slot clocks
  // The pointer's arithmetic and both candidates' read positions work in
  // steps 1 to 7 of the slot, and the committed state changes only at a slot
  // end or a symbol start, so each gets a clock of its own.
  logic walk_clk;
  logic check_clk;
  logic commit_clk;
  logic theta_clk;

  clock_gate u_cg_walk (
    .clk         (clk),
    .enable      ((step >= 4'd1 && step <= 4'd4) | rst),
    .test_enable (test_enable),
    .gated_clk   (walk_clk)
  );

  clock_gate u_cg_check (
    .clk         (clk),
    .enable      ((step >= 4'd5 && step <= 4'd7) | rst),
    .test_enable (test_enable),
    .gated_clk   (check_clk)
  );

  clock_gate u_cg_commit (
    .clk         (clk),
    .enable      (sym_start | slot_end | rst),
    .test_enable (test_enable),
    .gated_clk   (commit_clk)
  );

  clock_gate u_cg_theta (
    .clk         (clk),
    .enable      ((slot_end && playing) | rst),
    .test_enable (test_enable),
    .gated_clk   (theta_clk)
  );

  // pointer state
  logic [41:0] pointer;
  logic [31:0] rate;
  logic [31:0] correction;
  logic [15:0] change;
  logic [15:0] doppler;
  logic [19:0] theta;
  logic        anchored;

  // next-sample pipeline
  logic [31:0] rate_sum;
  logic [33:0] step_sum;
  logic [21:0] pointer_low;
  logic [41:0] pointer_next;
  logic [31:0] rate_next;
  logic [19:0] theta_next;

  always_ff @(posedge walk_clk) begin
    if (step == 4'd1) begin
      rate_sum <= correction - {{12{rate[31]}}, rate[31:12]};
    end
    if (step == 4'd2) begin
      step_sum <= {{2{rate_sum[31]}}, rate_sum} + (34'd1 << 28);
    end
    if (step == 4'd3) begin
      pointer_low <= {1'b0, pointer[20:0]} + {1'b0, step_sum[20:0]};
    end
    if (step == 4'd4) begin
      if (playing) begin
        pointer_next <= {pointer[41:21] + {{8{step_sum[33]}}, step_sum[33:21]} + {20'd0, pointer_low[21]},
                         pointer_low[20:0]};
        rate_next    <= rate + {{16{change[15]}}, change};
        theta_next   <= theta + {{4{doppler[15]}}, doppler};
      end else begin
        pointer_next <= pointer;
        rate_next    <= rate;
        theta_next   <= theta;
      end
    end
  end

  // symbol-start candidate
  logic [41:0] pointer_drop;
  logic        drop_anchored;
  logic        drop_corrects;
  logic [11:0] diff_low;
  logic [31:0] correction_drop;

  always_ff @(posedge check_clk) begin
    if (step == 4'd5) begin
      drop_anchored <= anchored | pend_valid;
      drop_corrects <= anchored & pend_valid;
      if (pend_valid && !anchored) begin
        pointer_drop <= pend_target;
      end else begin
        pointer_drop <= {pointer_next[41:28] - 14'd1096, pointer_next[27:0]};
      end
    end
    if (step == 4'd6) begin
      diff_low <= {1'b0, pend_target[21:11]} - {1'b0, pointer_drop[21:11]}
                  - {11'd0, (pend_target[10:0] < pointer_drop[10:0])};
    end
    if (step == 4'd7) begin
      correction_drop <= {{pend_target[41], pend_target[41:22]} - {pointer_drop[41], pointer_drop[41:22]}
                          - {20'd0, diff_low[11]},
                          diff_low[10:0]};
    end
  end

  // read positions of both candidates, three stages each
  logic signed [14:0] next_start;
  logic signed [14:0] drop_start;
  logic               next_ok;
  logic               next_sel;
  logic [10:0]        next_offset;
  logic               drop_ok;
  logic               drop_sel;
  logic [10:0]        drop_offset;
  desc_t              next_desc;
  desc_t              drop_desc;
  desc_t              next_committed;
  desc_t              drop_committed;

  function automatic logic [9:0] sample_address(input logic [10:0] offset);
    if (offset < 11'd72) begin
      return 10'(offset + 11'd952);
    end
    return 10'(offset - 11'd72);
  endfunction

  always_ff @(posedge check_clk) begin
    if (step == 4'd5) begin
      next_start <= $signed({pointer_next[41], pointer_next[41:28]}) - OFFSET;
    end
    if (step == 4'd6) begin
      drop_start  <= $signed({pointer_drop[41], pointer_drop[41:28]}) - OFFSET;
      next_ok     <= (next_start >= 15'sd0) && (next_start <= LAST_START);
      next_sel    <= (next_start >= 15'sd1096);
      next_offset <= (next_start >= 15'sd1096) ? 11'(next_start - 15'sd1096) : 11'(next_start);
    end
    if (step == 4'd7) begin
      next_desc.anchored  <= anchored;
      next_desc.in_window <= next_ok;
      next_desc.sel       <= next_sel;
      {next_desc.word, next_desc.lane} <= sample_address(next_offset);
      next_desc.prefix    <= (next_offset < 11'd72);
      next_desc.phase     <= pointer_next[27:22];
      drop_ok     <= (drop_start >= 15'sd0) && (drop_start <= LAST_START);
      drop_sel    <= (drop_start >= 15'sd1096);
      drop_offset <= (drop_start >= 15'sd1096) ? 11'(drop_start - 15'sd1096) : 11'(drop_start);
    end
  end

  always_comb begin
    drop_desc.anchored  = drop_anchored;
    drop_desc.in_window = drop_ok;
    drop_desc.sel       = drop_sel;
    {drop_desc.word, drop_desc.lane} = sample_address(drop_offset);
    drop_desc.prefix    = (drop_offset < 11'd72);
    drop_desc.phase     = pointer_drop[27:22];
  end

  // commit at the slot end, or take the candidate at a symbol start
  logic [41:0] pointer_drop_committed;
  logic [31:0] correction_committed;
  logic        anchored_committed;

  always_ff @(posedge commit_clk) begin
    if (rst) begin
      pointer                <= '0;
      rate                   <= '0;
      correction             <= '0;
      change                 <= '0;
      doppler                <= '0;
      theta                  <= '0;
      anchored               <= 1'b0;
      next_committed         <= '0;
      drop_committed         <= '0;
      pointer_drop_committed <= '0;
      correction_committed   <= '0;
      anchored_committed     <= 1'b0;
    end else if (sym_start) begin
      pointer    <= pointer_drop_committed;
      correction <= correction_committed;
      anchored   <= anchored_committed;
      if (pend_valid) begin
        rate    <= {{4{pend_rate[15]}}, pend_rate, 12'd0};
        change  <= pend_change;
        doppler <= pend_doppler;
      end
    end else if (slot_end) begin
      pointer                <= pointer_next;
      rate                   <= rate_next;
      theta                  <= theta_next;
      next_committed         <= next_desc;
      drop_committed         <= drop_desc;
      pointer_drop_committed <= pointer_drop;
      correction_committed   <= drop_corrects ? correction_drop : 32'd0;
      anchored_committed     <= drop_anchored;
    end
  end

  // descriptor of the sample that starts in this cycle
  desc_t desc;

  assign desc           = sym_start ? drop_committed : next_committed;
  assign desc_anchored  = desc.anchored;
  assign desc_in_window = desc.in_window;
  assign desc_sel       = desc.sel;
  assign desc_word      = desc.word;
  assign desc_lane      = desc.lane;
  assign desc_prefix    = desc.prefix;
  assign desc_phase     = desc.phase;

  // The phase of a finished sample is held until the next slot end, which comes after the
  // rotator has taken it.
  always_ff @(posedge theta_clk) begin
    if (slot_end && playing) begin
      sample_theta <= theta;
    end
  end

  // flags
  always_ff @(posedge clk) begin
    if (rst) begin
      window_event <= 1'b0;
      delay_event  <= 1'b0;
    end else begin
      window_event <= (step == 4'd0) && making && desc.anchored && !desc.in_window;
      delay_event  <= sym_start && pend_valid && pend_clamp;
    end
  end

endmodule
