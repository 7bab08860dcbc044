// Lane partition: transform, interpolator and rotator for one beam
module umnak_lane #(
  parameter int TAPS = 12
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         sym_start,

  input  logic         feed_valid,
  input  logic [127:0] feed_data,
  input  logic         prm_valid,
  input  logic [63:0]  prm_data,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic [1:0]   stat_flags,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // port registers
  logic         rst_n_q;
  logic         rst;
  logic         sym_start_q;
  logic         feed_valid_q;
  logic [127:0] feed_data_q;
  logic         prm_valid_q;
  logic [63:0]  prm_data_q;
  logic         cfg_req_q;
  logic         cfg_write_q;
  logic [9:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;

  always_ff @(posedge core_clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      sym_start_q  <= 1'b0;
      feed_valid_q <= 1'b0;
      cfg_req_q    <= 1'b0;
    end else begin
      sym_start_q  <= sym_start;
      feed_valid_q <= feed_valid;
      cfg_req_q    <= cfg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    feed_data_q <= feed_data;
    prm_valid_q <= prm_valid;
    prm_data_q  <= prm_data;
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // transform
  logic         xf_rd_en;
  logic         xf_wr_en;
  logic [7:0]   xf_addr;
  logic [127:0] xf_wdata;
  logic [127:0] xf_rdata;
  logic         xform_done;
  logic [13:0]  xform_cycles;
  logic         tw_req;
  logic         tw_write;
  logic [7:0]   tw_addr;
  logic [31:0]  tw_wdata;
  logic         tw_ack;
  logic [31:0]  tw_rdata;

  lane_transform u_transform (
    .clk          (core_clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .sym_start    (sym_start_q),
    .feed_valid   (feed_valid_q),
    .feed_data    (feed_data_q),
    .buf_rd_en    (xf_rd_en),
    .buf_wr_en    (xf_wr_en),
    .buf_addr     (xf_addr),
    .buf_wdata    (xf_wdata),
    .buf_rdata    (xf_rdata),
    .xform_done   (xform_done),
    .xform_cycles (xform_cycles),
    .tw_req       (tw_req),
    .tw_write     (tw_write),
    .tw_addr      (tw_addr),
    .tw_wdata     (tw_wdata),
    .tw_ack       (tw_ack),
    .tw_rdata     (tw_rdata)
  );

  // symbol buffers
  logic         ip_rd_en;
  logic         ip_sel;
  logic [7:0]   ip_addr;
  logic [127:0] ip_rdata;
  logic         cur_finished;
  logic         nxt_finished;
  logic         nxt_prm_valid;
  logic [63:0]  nxt_prm_data;

  lane_symbol_buffers u_buffers (
    .clk           (core_clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .sym_start     (sym_start_q),
    .xf_rd_en      (xf_rd_en),
    .xf_wr_en      (xf_wr_en),
    .xf_addr       (xf_addr),
    .xf_wdata      (xf_wdata),
    .xf_rdata      (xf_rdata),
    .xf_done       (xform_done),
    .prm_capture   (feed_valid_q),
    .prm_valid     (prm_valid_q),
    .prm_data      (prm_data_q),
    .ip_rd_en      (ip_rd_en),
    .ip_sel        (ip_sel),
    .ip_addr       (ip_addr),
    .ip_rdata      (ip_rdata),
    .cur_finished  (cur_finished),
    .nxt_finished  (nxt_finished),
    .nxt_prm_valid (nxt_prm_valid),
    .nxt_prm_data  (nxt_prm_data)
  );

  // interpolator
  logic        coef_req;
  logic        coef_write;
  logic [6:0]  coef_addr;
  logic [63:0] coef_wdata;
  logic        coef_ack;
  logic [63:0] coef_rdata;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic [19:0] sample_theta;
  logic        window_event;
  logic        delay_event;

  lane_interpolator #(.TAPS(TAPS)) u_interpolator (
    .clk          (core_clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .sym_start    (sym_start_q),
    .entry_valid  (nxt_prm_valid),
    .entry_data   (nxt_prm_data),
    .ip_rd_en     (ip_rd_en),
    .ip_sel       (ip_sel),
    .ip_addr      (ip_addr),
    .ip_rdata     (ip_rdata),
    .cur_finished (cur_finished),
    .nxt_finished (nxt_finished),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .sample_theta (sample_theta),
    .window_event (window_event),
    .delay_event  (delay_event)
  );

  // rotator
  logic        rotated_valid;
  logic [31:0] rotated_data;

  lane_rotator u_rotator (
    .clk         (core_clk),
    .rst         (rst),
    .test_enable (scan_en),
    .in_valid    (sample_valid),
    .in_data     (sample_data),
    .in_theta    (sample_theta),
    .out_valid   (rotated_valid),
    .out_data    (rotated_data)
  );

  // configuration
  logic        config_ack;
  logic [31:0] config_rdata;
  logic [1:0]  flags;

  lane_config u_config (
    .clk          (core_clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .cfg_req      (cfg_req_q),
    .cfg_write    (cfg_write_q),
    .cfg_addr     (cfg_addr_q),
    .cfg_wdata    (cfg_wdata_q),
    .cfg_ack      (config_ack),
    .cfg_rdata    (config_rdata),
    .window_event (window_event),
    .delay_event  (delay_event),
    .stat_flags   (flags),
    .xform_done   (xform_done),
    .xform_cycles (xform_cycles),
    .tw_req       (tw_req),
    .tw_write     (tw_write),
    .tw_addr      (tw_addr),
    .tw_wdata     (tw_wdata),
    .tw_ack       (tw_ack),
    .tw_rdata     (tw_rdata),
    .coef_req     (coef_req),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack     (coef_ack),
    .coef_rdata   (coef_rdata)
  );

  // output registers
  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      out_data   <= '0;
      cfg_ack    <= 1'b0;
      cfg_rdata  <= '0;
      stat_flags <= '0;
    end else begin
      out_valid  <= rotated_valid;
      out_data   <= rotated_data;
      cfg_ack    <= config_ack;
      cfg_rdata  <= config_rdata;
      stat_flags <= flags;
    end
  end

  // Scan chains are stitched into the netlist after placement, so the RTL leaves them open.
  // The clock gates take scan_en as their test enable, so shift clocks every flop.
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^{scan_mode, scan_in};

endmodule
