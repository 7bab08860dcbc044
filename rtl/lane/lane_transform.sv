// Inverse transform of one lane. The feed writer fills the transform buffer in
// bit-reversed order, and then ten in-place radix-2 stages run on one
// butterfly. In every frame of four cycles two words are read and two words of
// an earlier frame are written back, so the buffer sees R R W W and never a
// read and a write together. A stage starts once the one before has drained,
// which adds 12 cycles to its 512.
module lane_transform (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         sym_start,
  input  logic         feed_valid,
  input  logic [127:0] feed_data,

  output logic         buf_rd_en,
  output logic         buf_wr_en,
  output logic [7:0]   buf_addr,
  output logic [127:0] buf_wdata,
  input  logic [127:0] buf_rdata,

  output logic         xform_done,
  output logic [13:0]  xform_cycles,

  input  logic         tw_req,
  input  logic         tw_write,
  input  logic [7:0]   tw_addr,
  input  logic [31:0]  tw_wdata,
  output logic         tw_ack,
  output logic [31:0]  tw_rdata
);

  // A frame's reads are at steps 4f and 4f + 1 and its writes at 4f + 14 and
  // 4f + 15. The lag follows from the read latency, the operand registers and
  // the six butterfly stages, and it must stay 2 modulo 4 to keep the writes
  // off the read slots.
  localparam int StageSteps = 524;
  localparam int WriteLag   = 14;

  // Feed writer
  logic         feed_wr_en;
  logic [7:0]   feed_wr_addr;
  logic [127:0] feed_wr_data;
  logic         feed_wr_last;

  lane_feed_writer u_feed_writer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .start       (sym_start),
    .feed_valid  (feed_valid),
    .feed_data   (feed_data),
    .wr_en       (feed_wr_en),
    .wr_addr     (feed_wr_addr),
    .wr_data     (feed_wr_data),
    .wr_last     (feed_wr_last)
  );

  // Stage sequencer
  logic       running;
  logic [3:0] stage;
  logic [9:0] step;
  logic       stage_end;

  assign stage_end = step == 10'(StageSteps - 1);

  always_ff @(posedge clk) begin
    if (rst || sym_start) begin
      running <= 1'b0;
      stage   <= '0;
      step    <= '0;
    end else if (feed_wr_last) begin
      running <= 1'b1;
      stage   <= '0;
      step    <= '0;
    end else if (running) begin
      if (stage_end) begin
        running <= stage != 4'd9;
        stage   <= stage + 4'd1;
        step    <= '0;
      end else begin
        step <= step + 10'd1;
      end
    end
  end

  // Datapath clocks
  // The read words, operands, twiddle pipeline, butterfly and result words
  // only matter while a transform runs, and the write word also while the
  // feed writer fills the buffer.
  logic datapath_clk;
  logic write_clk;

  clock_gate u_cg_datapath (
    .clk         (clk),
    .enable      (running | rst),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_cg_write (
    .clk         (clk),
    .enable      (running | feed_wr_en | rst),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  // Stage decode
  // Stages 0 and 1 keep both samples of a butterfly in one word and pair
  // neighbouring words. From stage 2 on, the words of a frame lie h/4 apart.
  logic       within_word;
  logic [2:0] span;
  logic [6:0] low_mask;
  logic [7:0] partner;

  assign within_word = stage < 4'd2;
  assign span        = within_word ? 3'd0 : 3'(stage - 4'd2);
  assign low_mask    = 7'((8'd1 << span) - 8'd1);
  assign partner     = 8'd1 << span;

  // Buffer addresses
  logic       read_issue;
  logic       write_issue;
  logic [6:0] frame;
  logic [7:0] frame_word;

  assign read_issue  = running && !step[9] && !step[1];
  assign write_issue = running && step[1] && step >= 10'(WriteLag);
  assign frame       = step[1] ? 7'(step[9:2] - 8'(WriteLag / 4)) : step[8:2];
  assign frame_word  = {frame & ~low_mask, 1'b0} | {1'b0, frame & low_mask} | (step[0] ? partner : 8'd0);

  // Read words
  logic [3:0][31:0] captured;
  logic [3:0][31:0] read_a;
  logic [3:0][31:0] read_b;

  always_ff @(posedge datapath_clk) begin
    captured <= buf_rdata;
    if (step[1:0] == 2'd3) begin
      read_a <= captured;
      read_b <= buf_rdata;
    end
  end

  // Operand select
  logic [1:0]       operand_lane;
  logic [3:0][31:0] operand_word;
  logic [31:0]      top_pick;
  logic [31:0]      bottom_pick;
  logic [31:0]      operand_top;
  logic [31:0]      operand_bottom;

  assign operand_lane = step[1:0];
  assign operand_word = operand_lane[1] ? read_b : read_a;

  always_comb begin
    if (!within_word) begin
      top_pick    = read_a[operand_lane];
      bottom_pick = read_b[operand_lane];
    end else if (stage[0]) begin
      top_pick    = operand_word[{1'b0, operand_lane[0]}];
      bottom_pick = operand_word[{1'b1, operand_lane[0]}];
    end else begin
      top_pick    = operand_word[{operand_lane[0], 1'b0}];
      bottom_pick = operand_word[{operand_lane[0], 1'b1}];
    end
  end

  always_ff @(posedge datapath_clk) begin
    operand_top    <= top_pick;
    operand_bottom <= bottom_pick;
  end

  // Twiddle index
  // Butterfly 4f + q of a stage with half-span h uses t = (4f + q) mod h
  // scaled by 512 / h, which is a left shift of the butterfly count.
  logic       twiddle_live;
  logic [8:0] twiddle_step;
  logic [8:0] twiddle_index;
  logic       twiddle_rd;
  logic [7:0] twiddle_addr;
  logic       turn_access;
  logic       turn_data;
  logic       turn_raw;

  assign twiddle_index = twiddle_step << (4'd9 - stage);

  always_ff @(posedge clk) begin
    if (rst || sym_start) begin
      twiddle_live <= 1'b0;
      twiddle_rd   <= 1'b0;
    end else begin
      twiddle_live <= running && !step[9];
      twiddle_rd   <= twiddle_live;
    end
  end

  always_ff @(posedge datapath_clk) begin
    twiddle_step <= step[8:0];
    twiddle_addr <= twiddle_index[7:0];
    turn_access  <= twiddle_index[8];
    turn_data    <= turn_access;
    turn_raw     <= turn_data;
  end

  // Twiddle table and its configuration access
  logic        access_pending;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_grant;
  logic        access_data;
  logic [31:0] table_rdata;

  assign access_grant = access_pending && !running && !twiddle_rd;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_pending <= 1'b0;
      access_data    <= 1'b0;
      tw_ack         <= 1'b0;
    end else begin
      if (tw_req) begin
        access_pending <= 1'b1;
      end else if (access_grant) begin
        access_pending <= 1'b0;
      end
      access_data <= access_grant;
      tw_ack      <= access_data;
    end
  end

  logic access_clk;

  clock_gate u_cg_access (
    .clk         (clk),
    .enable      (tw_req | rst),
    .test_enable (test_enable),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (tw_req) begin
      access_write <= tw_write;
      access_addr  <= tw_addr;
      access_wdata <= tw_wdata;
    end
  end

  always_ff @(posedge clk) begin
    tw_rdata <= (access_data && !access_write) ? table_rdata : 32'd0;
  end

  // The table's clock runs for transform reads and for configuration reads
  // and writes alike, since the table is loaded while no transform runs.
  logic table_rd_en;
  logic table_wr_en;
  logic table_clk;

  assign table_rd_en = twiddle_rd || (access_grant && !access_write);
  assign table_wr_en = access_grant && access_write;

  clock_gate u_cg_twiddle (
    .clk         (clk),
    .enable      (table_rd_en | table_wr_en | rst),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  sram_256x32 u_twiddle (
    .clk   (table_clk),
    .rd_en (table_rd_en),
    .wr_en (table_wr_en),
    .addr  (access_grant ? access_addr : twiddle_addr),
    .wdata (access_wdata),
    .rdata (table_rdata)
  );

  // Twiddle operands
  // Above a quarter turn W(t) = (-S(t - 256), C(t - 256)). The operands are
  // 17 bits wide, so negating -32768 is exact.
  logic [31:0]        twiddle_raw;
  logic signed [16:0] cosine;
  logic signed [16:0] sine;
  logic signed [16:0] operand_wc;
  logic signed [16:0] operand_ws;

  assign cosine = 17'($signed(twiddle_raw[15:0]));
  assign sine   = 17'($signed(twiddle_raw[31:16]));

  always_ff @(posedge datapath_clk) begin
    twiddle_raw <= table_rdata;
    operand_wc  <= turn_raw ? -sine : cosine;
    operand_ws  <= turn_raw ? cosine : sine;
  end

  // Butterfly
  logic [31:0] result_top;
  logic [31:0] result_bottom;

  lane_butterfly u_butterfly (
    .clk        (datapath_clk),
    .top        (operand_top),
    .bottom     (operand_bottom),
    .wc         (operand_wc),
    .ws         (operand_ws),
    .top_out    (result_top),
    .bottom_out (result_bottom)
  );

  // Result words
  logic [1:0]       result_lane;
  logic [3:0][31:0] result_a;
  logic [3:0][31:0] result_b;
  logic [3:0][31:0] result_a_next;
  logic [3:0][31:0] result_b_next;

  assign result_lane = step[1:0] + 2'd1;

  always_comb begin
    result_a_next = result_a;
    result_b_next = result_b;
    if (!within_word) begin
      result_a_next[result_lane] = result_top;
      result_b_next[result_lane] = result_bottom;
    end else if (stage[0]) begin
      if (result_lane[1]) begin
        result_b_next[{1'b0, result_lane[0]}] = result_top;
        result_b_next[{1'b1, result_lane[0]}] = result_bottom;
      end else begin
        result_a_next[{1'b0, result_lane[0]}] = result_top;
        result_a_next[{1'b1, result_lane[0]}] = result_bottom;
      end
    end else begin
      if (result_lane[1]) begin
        result_b_next[{result_lane[0], 1'b0}] = result_top;
        result_b_next[{result_lane[0], 1'b1}] = result_bottom;
      end else begin
        result_a_next[{result_lane[0], 1'b0}] = result_top;
        result_a_next[{result_lane[0], 1'b1}] = result_bottom;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    result_a <= result_a_next;
    result_b <= result_b_next;
  end

  // Buffer port
  // The first word of a frame is written from the merge of its last result,
  // because the next frame's first result lands one cycle later.
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_rd_en <= 1'b0;
      buf_wr_en <= 1'b0;
      buf_addr  <= '0;
    end else begin
      buf_rd_en <= read_issue && !sym_start;
      buf_wr_en <= (feed_wr_en || write_issue) && !sym_start;
      buf_addr  <= feed_wr_en ? feed_wr_addr : frame_word;
    end
  end

  always_ff @(posedge write_clk) begin
    if (feed_wr_en) begin
      buf_wdata <= feed_wr_data;
    end else begin
      buf_wdata <= step[0] ? result_b : result_a_next;
    end
  end

  // Completion and cycle count
  logic [13:0] cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      xform_done  <= 1'b0;
      cycle_count <= '0;
    end else begin
      xform_done <= running && stage == 4'd9 && stage_end && !sym_start;
      if (sym_start) begin
        cycle_count <= 14'd1;
      end else if (cycle_count != '1) begin
        cycle_count <= cycle_count + 14'd1;
      end
    end
  end

  assign xform_cycles = cycle_count;

endmodule
