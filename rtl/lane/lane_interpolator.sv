// Polyphase interpolator of TAPS taps over the current and next symbol buffers.
//
// Each sample owns a 9-cycle slot. In step n of the slot one buffer word is read for tap n
// (or for the even-aligned pair of taps n with two MACs above 9 taps), and the coefficient
// word holding those taps is read only when the taps move into a new word, which leaves free
// cycles on u_coef for configuration. Reads, selects, multiplies and the accumulator form a
// fixed pipeline, so every sample leaves at the same offset from its slot.
module lane_interpolator #(
  parameter int TAPS = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         sym_start,

  input  logic         entry_valid,
  input  logic [63:0]  entry_data,

  output logic         ip_rd_en,
  output logic         ip_sel,
  output logic [7:0]   ip_addr,
  input  logic [127:0] ip_rdata,
  input  logic         cur_finished,
  input  logic         nxt_finished,

  input  logic         coef_req,
  input  logic         coef_write,
  input  logic [6:0]   coef_addr,
  input  logic [63:0]  coef_wdata,
  output logic         coef_ack,
  output logic [63:0]  coef_rdata,

  output logic         sample_valid,
  output logic [31:0]  sample_data,
  output logic [19:0]  sample_theta,

  output logic         window_event,
  output logic         delay_event
);

  localparam bit PAIRS      = (TAPS > 9);
  localparam bit FOLDED     = (TAPS > 8);
  localparam int LANE_STEP  = PAIRS ? 2 : 1;
  localparam logic signed [5:0] TAP_COUNT = 6'(TAPS);

  // pointer
  logic [3:0]  step;
  logic        making;
  logic        desc_anchored;
  logic        desc_in_window;
  logic        desc_sel;
  logic [7:0]  desc_word;
  logic [1:0]  desc_lane;
  logic        desc_prefix;
  logic [5:0]  desc_phase;
  logic [19:0] theta;

  lane_pointer #(.TAPS(TAPS)) u_pointer (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .sym_start      (sym_start),
    .entry_valid    (entry_valid),
    .entry_data     (entry_data),
    .step           (step),
    .making         (making),
    .desc_anchored  (desc_anchored),
    .desc_in_window (desc_in_window),
    .desc_sel       (desc_sel),
    .desc_word      (desc_word),
    .desc_lane      (desc_lane),
    .desc_prefix    (desc_prefix),
    .desc_phase     (desc_phase),
    .sample_theta   (theta),
    .window_event   (window_event),
    .delay_event    (delay_event)
  );

  // position walker
  logic       walk_sel;
  logic [7:0] walk_word;
  logic [1:0] walk_lane;
  logic       walk_prefix;
  logic       pos_sel;
  logic [7:0] pos_word;
  logic [1:0] pos_lane;
  logic       pos_prefix;
  logic [2:0] lane_sum;

  always_comb begin
    lane_sum = {1'b0, walk_lane} + 3'(LANE_STEP);
    if (step == 4'd0) begin
      pos_sel    = desc_sel;
      pos_word   = desc_word;
      pos_lane   = PAIRS ? {desc_lane[1], 1'b0} : desc_lane;
      pos_prefix = desc_prefix;
    end else begin
      pos_sel    = walk_sel;
      pos_word   = walk_word;
      pos_lane   = lane_sum[1:0];
      pos_prefix = walk_prefix;
      if (lane_sum[2]) begin
        if (walk_word != 8'd255) begin
          pos_word = walk_word + 8'd1;
        end else if (walk_prefix) begin
          // end of the cyclic prefix: the body starts at word 0
          pos_word   = 8'd0;
          pos_prefix = 1'b0;
        end else begin
          // end of the current symbol: the next one starts with its prefix
          pos_word   = 8'd238;
          pos_prefix = 1'b1;
          pos_sel    = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    walk_sel    <= pos_sel;
    walk_word   <= pos_word;
    walk_lane   <= pos_lane;
    walk_prefix <= pos_prefix;
  end

  // sample settings, taken at step 0
  logic       skip_q;
  logic       odd_q;
  logic       reversed_q;
  logic [5:0] phase_q;
  logic       skip;
  logic       odd;
  logic       reversed;
  logic [5:0] phase_row;

  always_comb begin
    if (step == 4'd0) begin
      skip      = !(desc_anchored && desc_in_window);
      odd       = PAIRS && desc_lane[0];
      reversed  = FOLDED && desc_phase[5];
      phase_row = (FOLDED && desc_phase[5]) ? ~desc_phase : desc_phase;
    end else begin
      skip      = skip_q;
      odd       = odd_q;
      reversed  = reversed_q;
      phase_row = phase_q;
    end
  end

  always_ff @(posedge clk) begin
    skip_q     <= skip;
    odd_q      <= odd;
    reversed_q <= reversed;
    phase_q    <= phase_row;
  end

  // taps of this step and their coefficient words
  logic signed [5:0] tap_a;
  logic signed [5:0] tap_b;
  logic              use_a;
  logic              use_b;
  logic [3:0]        index_a;
  logic [3:0]        index_b;
  logic [1:0]        fetch_word;
  logic [1:0]        held_word;
  logic              reading;
  logic              fetch;
  logic [6:0]        table_addr;

  always_comb begin
    if (PAIRS) begin
      tap_a = $signed({1'b0, step, 1'b0}) - $signed({5'd0, odd});
    end else begin
      tap_a = $signed({2'b00, step});
    end
    tap_b   = tap_a + 6'sd1;
    use_a   = (tap_a >= 6'sd0) && (tap_a < TAP_COUNT);
    use_b   = PAIRS && (tap_b < TAP_COUNT);
    index_a = reversed ? 4'(TAPS - 1 - tap_a) : 4'(tap_a);
    index_b = reversed ? 4'(TAPS - 1 - tap_b) : 4'(tap_b);
    reading = making && !skip && (use_a || use_b);
    fetch_word = use_b ? index_b[3:2] : index_a[3:2];
    fetch   = reading && ((step == 4'd0) || (fetch_word != held_word));
    if (FOLDED) begin
      table_addr = {phase_row[4:0], fetch_word};
    end else begin
      table_addr = {phase_row, fetch_word[0]};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      held_word <= fetch_word;
    end
  end

  // buffer read
  always_ff @(posedge clk) begin
    if (rst) begin
      ip_rd_en <= 1'b0;
    end else begin
      ip_rd_en <= reading;
    end
  end

  always_ff @(posedge clk) begin
    ip_sel  <= pos_sel;
    ip_addr <= pos_word;
  end

  // coefficient table, the interpolator first
  logic        table_rd_en;
  logic        table_wr_en;
  logic [6:0]  table_addr_q;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;
  logic        config_pending;
  logic        config_read;
  logic        config_data;
  logic        fetch_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_pending <= 1'b0;
      table_rd_en    <= 1'b0;
      table_wr_en    <= 1'b0;
      config_read    <= 1'b0;
    end else begin
      config_pending <= (config_pending || coef_req) && !(config_pending && !fetch);
      table_rd_en    <= fetch || (config_pending && !fetch && !coef_write);
      table_wr_en    <= config_pending && !fetch && coef_write;
      config_read    <= config_pending && !fetch;
    end
  end

  always_ff @(posedge clk) begin
    table_addr_q <= fetch ? table_addr : coef_addr;
    table_wdata  <= coef_wdata;
  end

  // The table's clock runs for the interpolator's fetches and for the
  // configuration port's reads and writes (config_read is high for both),
  // since the coefficients are loaded before play starts.
  logic table_clk;

  clock_gate u_cg_coef (
    .clk         (clk),
    .enable      (fetch_read | config_read | rst),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  sram_128x64 u_coef (
    .clk   (table_clk),
    .rd_en (table_rd_en),
    .wr_en (table_wr_en),
    .addr  (table_addr_q),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      config_data <= 1'b0;
      coef_ack    <= 1'b0;
    end else begin
      config_data <= config_read;
      coef_ack    <= config_data;
    end
  end

  logic answer_clk;

  clock_gate u_cg_answer (
    .clk         (clk),
    .enable      (config_data | rst),
    .test_enable (test_enable),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (config_data) begin
      coef_rdata <= table_rdata;
    end
  end

  // step tags, from issue to the multiplier
  typedef struct packed {
    logic       first;
    logic       last;
    logic       use_a;
    logic       use_b;
    logic       a_in_current;
    logic [1:0] lane_a;
    logic [1:0] lane_b;
    logic [1:0] data_lane;
  } tag_t;

  tag_t tag_read;
  tag_t tag_data;
  tag_t tag_select;
  logic fetch_data;
  logic sel_read;
  logic unfinished_data;
  logic unfinished_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_read   <= '0;
      tag_data   <= '0;
      tag_select <= '0;
      fetch_read <= 1'b0;
      fetch_data <= 1'b0;
    end else begin
      tag_read.first        <= (step == 4'd0);
      tag_read.last         <= (step == 4'd8) && making;
      tag_read.use_a        <= reading && use_a;
      tag_read.use_b        <= reading && use_b;
      tag_read.a_in_current <= (index_a[3:2] == fetch_word);
      tag_read.lane_a       <= index_a[1:0];
      tag_read.lane_b       <= index_b[1:0];
      tag_read.data_lane    <= pos_lane;
      tag_data              <= tag_read;
      tag_select            <= tag_data;
      fetch_read            <= fetch;
      fetch_data            <= fetch_read;
    end
  end

  // a buffer without a finished transform gives zero taps
  always_ff @(posedge clk) begin
    sel_read          <= pos_sel;
    unfinished_data   <= sel_read ? !nxt_finished : !cur_finished;
    unfinished_select <= unfinished_data;
  end

  // SRAM outputs into registers
  logic [127:0] word_q;
  logic [63:0]  coef_current;
  logic [63:0]  coef_previous;

  always_ff @(posedge clk) begin
    if (tag_data.use_a || tag_data.use_b) begin
      word_q <= ip_rdata;
    end
    if (fetch_data) begin
      coef_current  <= table_rdata;
      coef_previous <= coef_current;
    end
  end

  // tap select into the MACs
  logic        keep_a;
  logic [31:0] sample_a;
  logic [15:0] coef_a;
  logic [31:0] operand_sample_a;
  logic [15:0] operand_coef_a;
  logic        operand_first;
  logic        operand_last;

  always_comb begin
    keep_a = tag_select.use_a && !unfinished_select;
    if (PAIRS) begin
      sample_a = word_q[64 * tag_select.data_lane[1] +: 32];
    end else begin
      sample_a = word_q[32 * tag_select.data_lane +: 32];
    end
    if (tag_select.a_in_current) begin
      coef_a = coef_current[16 * tag_select.lane_a +: 16];
    end else begin
      coef_a = coef_previous[16 * tag_select.lane_a +: 16];
    end
  end

  always_ff @(posedge clk) begin
    operand_sample_a <= keep_a ? sample_a : 32'd0;
    operand_coef_a   <= keep_a ? coef_a : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_first <= 1'b0;
      operand_last  <= 1'b0;
    end else begin
      operand_first <= tag_select.first;
      operand_last  <= tag_select.last;
    end
  end

  // MACs
  logic signed [35:0] sum_a_i;
  logic signed [35:0] sum_a_q;
  logic signed [35:0] sum_b_i;
  logic signed [35:0] sum_b_q;

  lane_mac u_mac_a (
    .clk    (clk),
    .first  (operand_first),
    .sample (operand_sample_a),
    .coef   (operand_coef_a),
    .sum_i  (sum_a_i),
    .sum_q  (sum_a_q)
  );

  if (PAIRS) begin : g_pair
    logic        keep_b;
    logic [31:0] operand_sample_b;
    logic [15:0] operand_coef_b;

    assign keep_b = tag_select.use_b && !unfinished_select;

    always_ff @(posedge clk) begin
      operand_sample_b <= keep_b ? word_q[64 * tag_select.data_lane[1] + 32 +: 32] : 32'd0;
      operand_coef_b   <= keep_b ? coef_current[16 * tag_select.lane_b +: 16] : 16'd0;
    end

    lane_mac u_mac_b (
      .clk    (clk),
      .first  (operand_first),
      .sample (operand_sample_b),
      .coef   (operand_coef_b),
      .sum_i  (sum_b_i),
      .sum_q  (sum_b_q)
    );
  end else begin : g_single
    logic unused_pair;

    assign unused_pair = ^{tag_select.use_b, tag_select.lane_b};
    assign sum_b_i = '0;
    assign sum_b_q = '0;
  end

  // sum, round and saturate
  logic [2:0]         last_pipe;
  logic               total_valid;
  logic signed [36:0] total_i;
  logic signed [36:0] total_q;
  logic [19:0]        total_theta;

  function automatic logic [15:0] round_sat(input logic signed [36:0] value);
    logic signed [36:0] rounded;
    rounded = (value + 37'sd16384) >>> 15;
    if (rounded > 37'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -37'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pipe    <= '0;
      total_valid  <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      last_pipe    <= {last_pipe[1:0], operand_last};
      total_valid  <= last_pipe[2];
      sample_valid <= total_valid;
    end
  end

  // The sum and the finished sample change once a sample, on clocks of their own.
  logic total_clk;
  logic sample_clk;

  clock_gate u_cg_total (
    .clk         (clk),
    .enable      (last_pipe[2] | rst),
    .test_enable (test_enable),
    .gated_clk   (total_clk)
  );

  clock_gate u_cg_sample (
    .clk         (clk),
    .enable      (total_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge total_clk) begin
    if (last_pipe[2]) begin
      total_i     <= 37'(sum_a_i) + 37'(sum_b_i);
      total_q     <= 37'(sum_a_q) + 37'(sum_b_q);
      total_theta <= theta;
    end
  end

  always_ff @(posedge sample_clk) begin
    if (total_valid) begin
      sample_data  <= {round_sat(total_q), round_sat(total_i)};
      sample_theta <= total_theta;
    end
  end

endmodule
