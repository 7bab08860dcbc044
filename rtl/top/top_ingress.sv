// AXI4-Stream ingress of symbol and header words
//
// A skid buffer gives a registered ready, and its head word goes either to the
// grid bank of its beam or to the slot header banks. A word waits while its
// bank is full or being read by the feed engine, which stalls the stream.
// Nothing is taken in a symbol start cycle, when every beam and the slot
// banks decide between feeding and missing.
module top_ingress #(
  parameter int FEED_WINDOW = 272
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         open,
  input  logic         test_enable,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         sym_pulse,
  input  logic [3:0]   sym_index,

  output logic [7:0]   grid_write,
  output logic [7:0]   grid_addr,
  output logic [127:0] grid_data,

  output logic [1:0]   slot_rd_en,
  output logic [1:0]   slot_wr_en,
  output logic [6:0]   slot_addr [2],
  output logic [63:0]  slot_wdata,
  input  logic [63:0]  slot_rdata [2],

  output logic         prm_strobe,
  output logic [2:0]   prm_beam,
  output logic         prm_send,
  output logic         prm_consume,
  output logic [63:0]  prm_data,

  output logic [7:0]   underrun_set,
  output logic [7:0]   framing_set,
  output logic         header_late_set,
  output logic         header_framing_set
);

  localparam int WORD_WIDTH = 133;

  logic                  head_valid;
  logic                  head_ready;
  logic [WORD_WIDTH-1:0] head_word;
  logic [127:0]          head_data;
  logic [2:0]            head_dest;
  logic                  head_header;
  logic                  head_last;

  logic [7:0]            beam_can_take;
  logic [7:0]            beam_fire;
  logic [7:0]            beam_store;
  logic [7:0]            beam_addr [8];
  logic [7:0]            have_symbol;
  logic                  header_can_take;
  logic                  header_fire;
  logic                  slot_ok_now;

  logic [8:0]            window;
  logic                  window_end;

  // Skid buffer
  top_skid #(
    .WIDTH (WORD_WIDTH)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .open      (open),
    .in_valid  (s_axis_tvalid),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tlast, s_axis_tuser, s_axis_tdest, s_axis_tdata}),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_word)
  );

  assign head_data   = head_word[127:0];
  assign head_dest   = head_word[130:128];
  assign head_header = head_word[131];
  assign head_last   = head_word[132];

  // Head word decision
  assign head_ready  = !sym_pulse && (head_header ? header_can_take : beam_can_take[head_dest]);
  assign header_fire = head_valid && head_ready && head_header;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      beam_fire[b] = head_valid && head_ready && !head_header && (head_dest == b[2:0]);
    end
  end

  // Feed window. A beam being fed takes no words until its feed engine's
  // last bank read, 270 cycles after the symbol start pulse, has passed the
  // two-cycle write path. FEED_WINDOW must grow if the feed starts later.
  always_ff @(posedge clk) begin
    if (rst) begin
      window <= '0;
    end else if (sym_pulse) begin
      window <= 9'(FEED_WINDOW);
    end else if (window != 9'd0) begin
      window <= window - 9'd1;
    end
  end

  assign window_end = (window == 9'd1);

  // Beam state
  for (genvar b = 0; b < 8; b++) begin : g_beam
    top_beam_track u_track (
      .clk          (clk),
      .rst          (rst),
      .sym_pulse    (sym_pulse),
      .slot_ok      (slot_ok_now),
      .window_end   (window_end),
      .word_fire    (beam_fire[b]),
      .word_last    (head_last),
      .can_take     (beam_can_take[b]),
      .word_store   (beam_store[b]),
      .write_addr   (beam_addr[b]),
      .have_symbol  (have_symbol[b]),
      .underrun_set (underrun_set[b]),
      .framing_set  (framing_set[b])
    );
  end

  // Grid write, broadcast to the bank columns
  always_ff @(posedge clk) begin
    if (rst) begin
      grid_write <= '0;
    end else begin
      grid_write <= beam_store;
    end
  end

  // The word registers move only behind a valid symbol word. The skid buffer's
  // own word registers stay on the free clock, since they take the port's
  // data in the cycle that tvalid is first seen and no flop knows it sooner.
  logic word_clk;

  clock_gate u_cg_word (
    .clk         (clk),
    .enable      ((head_valid && !head_header) | rst),
    .test_enable (test_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    grid_addr <= beam_addr[head_dest];
    grid_data <= head_data;
  end

  // Slot header banks
  top_slot_ctrl u_slot_ctrl (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (test_enable),
    .sym_pulse          (sym_pulse),
    .sym_index          (sym_index),
    .header_valid       (head_valid && head_header),
    .word_fire          (header_fire),
    .word_last          (head_last),
    .word_data          (head_data),
    .can_take           (header_can_take),
    .slot_ok_now        (slot_ok_now),
    .have_symbol        (have_symbol),
    .bank_rd_en         (slot_rd_en),
    .bank_wr_en         (slot_wr_en),
    .bank_addr          (slot_addr),
    .bank_wdata         (slot_wdata),
    .bank_rdata         (slot_rdata),
    .prm_strobe         (prm_strobe),
    .prm_beam           (prm_beam),
    .prm_send           (prm_send),
    .prm_consume        (prm_consume),
    .prm_data           (prm_data),
    .header_late_set    (header_late_set),
    .header_framing_set (header_framing_set)
  );

endmodule
