// Umnak-MOD top level: ingress, banks, feed, configuration and converter FIFOs
module umnak_mod (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         dac_clk0,
  input  logic         dac_clk1,
  input  logic         dac_clk2,
  input  logic         dac_clk3,
  input  logic         dac_clk4,
  input  logic         dac_clk5,
  input  logic         dac_clk6,
  input  logic         dac_clk7,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         dac_rst_n0,
  input  logic         dac_rst_n1,
  input  logic         dac_rst_n2,
  input  logic         dac_rst_n3,
  input  logic         dac_rst_n4,
  input  logic         dac_rst_n5,
  input  logic         dac_rst_n6,
  input  logic         dac_rst_n7,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [2:0]   s_axis_tdest,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic [31:0]  dac_data0,
  output logic [31:0]  dac_data1,
  output logic [31:0]  dac_data2,
  output logic [31:0]  dac_data3,
  output logic [31:0]  dac_data4,
  output logic [31:0]  dac_data5,
  output logic [31:0]  dac_data6,
  output logic [31:0]  dac_data7,
  output logic         dac_valid0,
  output logic         dac_valid1,
  output logic         dac_valid2,
  output logic         dac_valid3,
  output logic         dac_valid4,
  output logic         dac_valid5,
  output logic         dac_valid6,
  output logic         dac_valid7,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  // Clocks and resets of the converter domains
  logic [7:0]   dac_clk;
  logic [7:0]   dac_rst_n;
  logic [7:0]   dac_rst;
  logic [31:0]  dac_data [8];
  logic [7:0]   dac_valid;

  assign dac_clk   = {dac_clk7, dac_clk6, dac_clk5, dac_clk4, dac_clk3, dac_clk2, dac_clk1, dac_clk0};
  assign dac_rst_n = {dac_rst_n7, dac_rst_n6, dac_rst_n5, dac_rst_n4, dac_rst_n3, dac_rst_n2, dac_rst_n1, dac_rst_n0};

  assign dac_data0  = dac_data[0];
  assign dac_valid0 = dac_valid[0];
  assign dac_data1  = dac_data[1];
  assign dac_valid1 = dac_valid[1];
  assign dac_data2  = dac_data[2];
  assign dac_valid2 = dac_valid[2];
  assign dac_data3  = dac_data[3];
  assign dac_valid3 = dac_valid[3];
  assign dac_data4  = dac_data[4];
  assign dac_valid4 = dac_valid[4];
  assign dac_data5  = dac_data[5];
  assign dac_valid5 = dac_valid[5];
  assign dac_data6  = dac_data[6];
  assign dac_valid6 = dac_valid[6];
  assign dac_data7  = dac_data[7];
  assign dac_valid7 = dac_valid[7];

  // Domain resets. The raw core and AXI reset ports reach only their
  // synchronizers and, through open, the gates of the handshake outputs.
  logic core_rst;
  logic core_sync_n;
  logic core_open;
  logic axi_rst;
  logic axi_open;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .rst       (core_rst),
    .sync_n    (core_sync_n),
    .open      (core_open)
  );

  // verilator lint_off PINCONNECTEMPTY
  reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_n_raw (axi_rst_n),
    .rst       (axi_rst),
    .sync_n    (),
    .open      (axi_open)
  );
  // verilator lint_on PINCONNECTEMPTY

  // AXI reset port as core_clk sees it. Sampled on every axi_clk edge and
  // once between, it reaches the AXI4-Lite slave by the next axi_clk edge.
  logic axi_seen_n;

  sync_2ff #(.WIDTH(1)) u_axi_reset_seen (
    .clk (core_clk),
    .d   (axi_rst_n),
    .q   (axi_seen_n)
  );

  for (genvar n = 0; n < 8; n++) begin : g_dac_reset
    // verilator lint_off PINCONNECTEMPTY
    reset_sync u_dac_reset (
      .clk       (dac_clk[n]),
      .rst_n_raw (dac_rst_n[n]),
      .rst       (dac_rst[n]),
      .sync_n    (),
      .open      ()
    );
    // verilator lint_on PINCONNECTEMPTY
  end

  // Sequencer
  logic        run;
  logic [7:0]  mute;
  logic        sym_pulse;
  logic [3:0]  sym_index;
  logic [15:0] slot_number;

  top_sequencer u_sequencer (
    .clk         (core_clk),
    .rst         (core_rst),
    .run         (run),
    .sym_pulse   (sym_pulse),
    .sym_index   (sym_index),
    .slot_number (slot_number)
  );

  // Ingress and slot banks
  logic [7:0]   grid_write;
  logic [7:0]   grid_addr;
  logic [127:0] grid_data;
  logic [1:0]   slot_rd_en;
  logic [1:0]   slot_wr_en;
  logic [6:0]   slot_addr [2];
  logic [63:0]  slot_wdata;
  logic [63:0]  slot_rdata [2];
  logic         bus_strobe;
  logic [2:0]   bus_beam;
  logic         bus_send;
  logic         bus_consume;
  logic [63:0]  bus_data;
  logic [7:0]   underrun_set;
  logic [7:0]   framing_set;
  logic         header_late_set;
  logic         header_framing_set;

  top_ingress u_ingress (
    .clk                (core_clk),
    .rst                (core_rst),
    .open               (core_open),
    .test_enable        (scan_en),
    .s_axis_tvalid      (s_axis_tvalid),
    .s_axis_tready      (s_axis_tready),
    .s_axis_tdata       (s_axis_tdata),
    .s_axis_tdest       (s_axis_tdest),
    .s_axis_tuser       (s_axis_tuser),
    .s_axis_tlast       (s_axis_tlast),
    .sym_pulse          (sym_pulse),
    .sym_index          (sym_index),
    .grid_write         (grid_write),
    .grid_addr          (grid_addr),
    .grid_data          (grid_data),
    .slot_rd_en         (slot_rd_en),
    .slot_wr_en         (slot_wr_en),
    .slot_addr          (slot_addr),
    .slot_wdata         (slot_wdata),
    .slot_rdata         (slot_rdata),
    .prm_strobe         (bus_strobe),
    .prm_beam           (bus_beam),
    .prm_send           (bus_send),
    .prm_consume        (bus_consume),
    .prm_data           (bus_data),
    .underrun_set       (underrun_set),
    .framing_set        (framing_set),
    .header_late_set    (header_late_set),
    .header_framing_set (header_framing_set)
  );

  // Slot bank clocks
  logic [1:0] slot_clk;

  for (genvar k = 0; k < 2; k++) begin : g_slot_clock
    clock_gate u_cg (
      .clk         (core_clk),
      .enable      (slot_rd_en[k] | slot_wr_en[k] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );
  end

  sram_128x64 u_slot0 (
    .clk   (slot_clk[0]),
    .rd_en (slot_rd_en[0]),
    .wr_en (slot_wr_en[0]),
    .addr  (slot_addr[0]),
    .wdata (slot_wdata),
    .rdata (slot_rdata[0])
  );

  sram_128x64 u_slot1 (
    .clk   (slot_clk[1]),
    .rd_en (slot_rd_en[1]),
    .wr_en (slot_wr_en[1]),
    .addr  (slot_addr[1]),
    .wdata (slot_wdata),
    .rdata (slot_rdata[1])
  );

  // AXI4-Lite slave and core registers
  logic        req_toggle;
  logic        req_write;
  logic [7:0]  req_lanes;
  logic [9:0]  req_offset;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic [7:0]  cfg_req;
  logic        access_busy;
  logic        cfg_write;
  logic [9:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [7:0]  cfg_ack;
  logic [31:0] cfg_rdata;
  logic [7:0]  overflow_set;
  logic [7:0]  underflow_set;
  logic [7:0]  window_flag;
  logic [7:0]  delay_flag;

  top_axil u_axil (
    .clk            (axi_clk),
    .rst            (axi_rst),
    .seen_n         (axi_seen_n),
    .open           (axi_open),
    .core_rst       (core_rst),
    .test_enable    (scan_en),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_lanes      (req_lanes),
    .req_offset     (req_offset),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata)
  );

  top_regs u_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .sync_n             (core_sync_n),
    .test_enable        (scan_en),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_lanes          (req_lanes),
    .req_offset         (req_offset),
    .req_wdata          (req_wdata),
    .ack_toggle         (ack_toggle),
    .ack_rdata          (ack_rdata),
    .cfg_req            (cfg_req),
    .access_busy        (access_busy),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .underrun_set       (underrun_set),
    .framing_set        (framing_set),
    .header_late_set    (header_late_set),
    .header_framing_set (header_framing_set),
    .overflow_set       (overflow_set),
    .underflow_set      (underflow_set),
    .window_flag        (window_flag),
    .delay_flag         (delay_flag),
    .sym_index          (sym_index),
    .slot_number        (slot_number),
    .run                (run),
    .mute               (mute)
  );

  // West-side registers of the lane-bound symbol start and reset
  logic lane_sym_start_west;
  logic lane_rst_n_west;

  top_pipe #(
    .WIDTH  (1),
    .STAGES (1),
    .RESET  (1'b1)
  ) u_sym_start_west (
    .clk (core_clk),
    .rst (core_rst),
    .d   (sym_pulse),
    .q   (lane_sym_start_west)
  );

  top_pipe #(
    .WIDTH  (1),
    .STAGES (1)
  ) u_rst_n_west (
    .clk (core_clk),
    .rst (core_rst),
    .d   (!core_rst),
    .q   (lane_rst_n_west)
  );

  // Channel registers, one set per lane column (lanes c and c + 4). Every bus
  // toward a lane passes one west-side register and one channel register,
  // whichever row and column the lane stands in, so that all lanes see the
  // same timing.
  logic [7:0]   lane_rst_n;
  logic [7:0]   lane_sym_start;
  logic [7:0]   lane_cfg_req;
  logic         lane_cfg_write [8];
  logic [9:0]   lane_cfg_addr [8];
  logic [31:0]  lane_cfg_wdata [8];
  logic [7:0]   lane_cfg_ack;
  logic [31:0]  lane_cfg_rdata [8];
  logic [7:0]   lane_out_valid;
  logic [31:0]  lane_out_data [8];
  logic [1:0]   lane_flags [8];

  logic [7:0]   feed_valid;
  logic [127:0] feed_data [8];
  logic [7:0]   prm_valid;
  logic [63:0]  prm_data [8];

  logic [7:0]   grid_rd_en;
  logic [7:0]   grid_wr_en;
  logic [7:0]   grid_bank_addr [8];
  logic [127:0] grid_bank_wdata [8];
  logic [127:0] grid_rdata [8];

  logic [1:0]   column_write [4];
  logic [7:0]   column_addr [4];
  logic [127:0] column_data [4];
  logic [1:0]   column_ack [4];
  logic [31:0]  column_rdata [4];

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic         rst_n_q;
    logic         sym_start_q;
    logic [1:0]   cfg_req_q;
    logic         cfg_write_q;
    logic [9:0]   cfg_addr_q;
    logic [31:0]  cfg_wdata_q;
    logic         strobe_q;
    logic [2:0]   beam_q;
    logic         send_q;
    logic         consume_q;
    logic [63:0]  prm_q;
    logic [1:0]   ack_d;
    logic [31:0]  rdata_d;
    logic         grid_write_clk;
    logic         bus_clk;

    top_pipe #(.WIDTH(1), .STAGES(1)) u_rst_n (
      .clk (core_clk),
      .rst (core_rst),
      .d   (lane_rst_n_west),
      .q   (rst_n_q)
    );

    top_pipe #(.WIDTH(1), .STAGES(1), .RESET(1'b1)) u_sym_start (
      .clk (core_clk),
      .rst (core_rst),
      .d   (lane_sym_start_west),
      .q   (sym_start_q)
    );

    // Grid write broadcast, clocked from ingress's write bits of the column's
    // two beams and for one edge more to clear them
    clock_gate u_cg_grid_write (
      .clk         (core_clk),
      .enable      (grid_write[c] | grid_write[c+4] | column_write[c][0] | column_write[c][1] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (grid_write_clk)
    );

    top_pipe #(.WIDTH(2), .STAGES(1), .RESET(1'b1)) u_grid_write (
      .clk (grid_write_clk),
      .rst (core_rst),
      .d   ({grid_write[c+4], grid_write[c]}),
      .q   (column_write[c])
    );

    top_pipe #(.WIDTH(136), .STAGES(1)) u_grid_data (
      .clk (grid_write_clk),
      .rst (core_rst),
      .d   ({grid_addr, grid_data}),
      .q   ({column_addr[c], column_data[c]})
    );

    // Parameter and configuration word registers, clocked while the slot banks
    // put an entry on the bus or a register access is under way. The strobe,
    // request and acknowledge bits stay on the free clock.
    clock_gate u_cg_bus (
      .clk         (core_clk),
      .enable      (bus_strobe | access_busy | core_rst),
      .test_enable (scan_en),
      .gated_clk   (bus_clk)
    );

    // Configuration bus
    top_pipe #(.WIDTH(2), .STAGES(1), .RESET(1'b1)) u_cfg_req (
      .clk (core_clk),
      .rst (core_rst),
      .d   ({cfg_req[c+4], cfg_req[c]}),
      .q   (cfg_req_q)
    );

    top_pipe #(.WIDTH(43), .STAGES(1)) u_cfg_data (
      .clk (bus_clk),
      .rst (core_rst),
      .d   ({cfg_write, cfg_addr, cfg_wdata}),
      .q   ({cfg_write_q, cfg_addr_q, cfg_wdata_q})
    );

    // Parameter bus
    top_pipe #(.WIDTH(1), .STAGES(1), .RESET(1'b1)) u_prm_strobe (
      .clk (core_clk),
      .rst (core_rst),
      .d   (bus_strobe),
      .q   (strobe_q)
    );

    top_pipe #(.WIDTH(69), .STAGES(1)) u_prm_data (
      .clk (bus_clk),
      .rst (core_rst),
      .d   ({bus_beam, bus_send, bus_consume, bus_data}),
      .q   ({beam_q, send_q, consume_q, prm_q})
    );

    // Read-back, ORed over the column's two lanes
    assign ack_d   = {lane_cfg_ack[c+4], lane_cfg_ack[c]};
    assign rdata_d = lane_cfg_rdata[c] | lane_cfg_rdata[c+4];

    top_pipe #(.WIDTH(2), .STAGES(1), .RESET(1'b1)) u_cfg_ack (
      .clk (core_clk),
      .rst (core_rst),
      .d   (ack_d),
      .q   (column_ack[c])
    );

    top_pipe #(.WIDTH(32), .STAGES(1)) u_cfg_rdata (
      .clk (bus_clk),
      .rst (core_rst),
      .d   (rdata_d),
      .q   (column_rdata[c])
    );

    // Both lanes and feed engines of the column
    for (genvar r = 0; r < 2; r++) begin : g_row
      localparam int N = c + 4 * r;

      assign lane_rst_n[N]     = rst_n_q;
      assign lane_sym_start[N] = sym_start_q;
      assign lane_cfg_req[N]   = cfg_req_q[r];
      assign lane_cfg_write[N] = cfg_write_q;
      assign lane_cfg_addr[N]  = cfg_addr_q;
      assign lane_cfg_wdata[N] = cfg_wdata_q;

      top_feed #(
        .BEAM (3'(N))
      ) u_feed (
        .clk         (core_clk),
        .rst         (core_rst),
        .test_enable (scan_en),
        .sym_start   (sym_start_q),
        .bus_strobe  (strobe_q),
        .bus_beam    (beam_q),
        .bus_send    (send_q),
        .bus_consume (consume_q),
        .bus_data    (prm_q),
        .write_en    (column_write[c][r]),
        .write_addr  (column_addr[c]),
        .write_data  (column_data[c]),
        .bank_rd_en  (grid_rd_en[N]),
        .bank_wr_en  (grid_wr_en[N]),
        .bank_addr   (grid_bank_addr[N]),
        .bank_wdata  (grid_bank_wdata[N]),
        .bank_rdata  (grid_rdata[N]),
        .feed_valid  (feed_valid[N]),
        .feed_data   (feed_data[N]),
        .prm_valid   (prm_valid[N]),
        .prm_data    (prm_data[N])
      );
    end
  end

  // Read-back into the west region
  logic [7:0]  cfg_ack_d;
  logic [31:0] cfg_rdata_d;

  assign cfg_ack_d   = {column_ack[3][1], column_ack[2][1], column_ack[1][1], column_ack[0][1],
                        column_ack[3][0], column_ack[2][0], column_ack[1][0], column_ack[0][0]};
  assign cfg_rdata_d = column_rdata[0] | column_rdata[1] | column_rdata[2] | column_rdata[3];

  top_pipe #(.WIDTH(8), .STAGES(1), .RESET(1'b1)) u_cfg_ack_west (
    .clk (core_clk),
    .rst (core_rst),
    .d   (cfg_ack_d),
    .q   (cfg_ack)
  );

  logic read_back_clk;

  clock_gate u_cg_read_back (
    .clk         (core_clk),
    .enable      (access_busy | core_rst),
    .test_enable (scan_en),
    .gated_clk   (read_back_clk)
  );

  top_pipe #(.WIDTH(32), .STAGES(1)) u_cfg_rdata_west (
    .clk (read_back_clk),
    .rst (core_rst),
    .d   (cfg_rdata_d),
    .q   (cfg_rdata)
  );

  // Grid banks, each clocked when ingress writes it or its feed engine reads it
  logic [7:0] grid_clk;

  for (genvar n = 0; n < 8; n++) begin : g_grid_clock
    clock_gate u_cg (
      .clk         (core_clk),
      .enable      (grid_rd_en[n] | grid_wr_en[n] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (grid_clk[n])
    );
  end

  sram_256x128 u_grid0 (
    .clk   (grid_clk[0]),
    .rd_en (grid_rd_en[0]),
    .wr_en (grid_wr_en[0]),
    .addr  (grid_bank_addr[0]),
    .wdata (grid_bank_wdata[0]),
    .rdata (grid_rdata[0])
  );

  sram_256x128 u_grid1 (
    .clk   (grid_clk[1]),
    .rd_en (grid_rd_en[1]),
    .wr_en (grid_wr_en[1]),
    .addr  (grid_bank_addr[1]),
    .wdata (grid_bank_wdata[1]),
    .rdata (grid_rdata[1])
  );

  sram_256x128 u_grid2 (
    .clk   (grid_clk[2]),
    .rd_en (grid_rd_en[2]),
    .wr_en (grid_wr_en[2]),
    .addr  (grid_bank_addr[2]),
    .wdata (grid_bank_wdata[2]),
    .rdata (grid_rdata[2])
  );

  sram_256x128 u_grid3 (
    .clk   (grid_clk[3]),
    .rd_en (grid_rd_en[3]),
    .wr_en (grid_wr_en[3]),
    .addr  (grid_bank_addr[3]),
    .wdata (grid_bank_wdata[3]),
    .rdata (grid_rdata[3])
  );

  sram_256x128 u_grid4 (
    .clk   (grid_clk[4]),
    .rd_en (grid_rd_en[4]),
    .wr_en (grid_wr_en[4]),
    .addr  (grid_bank_addr[4]),
    .wdata (grid_bank_wdata[4]),
    .rdata (grid_rdata[4])
  );

  sram_256x128 u_grid5 (
    .clk   (grid_clk[5]),
    .rd_en (grid_rd_en[5]),
    .wr_en (grid_wr_en[5]),
    .addr  (grid_bank_addr[5]),
    .wdata (grid_bank_wdata[5]),
    .rdata (grid_rdata[5])
  );

  sram_256x128 u_grid6 (
    .clk   (grid_clk[6]),
    .rd_en (grid_rd_en[6]),
    .wr_en (grid_wr_en[6]),
    .addr  (grid_bank_addr[6]),
    .wdata (grid_bank_wdata[6]),
    .rdata (grid_rdata[6])
  );

  sram_256x128 u_grid7 (
    .clk   (grid_clk[7]),
    .rd_en (grid_rd_en[7]),
    .wr_en (grid_wr_en[7]),
    .addr  (grid_bank_addr[7]),
    .wdata (grid_bank_wdata[7]),
    .rdata (grid_rdata[7])
  );

  // Lanes
  umnak_lane u_lane0 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[0]),
    .sym_start  (lane_sym_start[0]),
    .feed_valid (feed_valid[0]),
    .feed_data  (feed_data[0]),
    .prm_valid  (prm_valid[0]),
    .prm_data   (prm_data[0]),
    .cfg_req    (lane_cfg_req[0]),
    .cfg_write  (lane_cfg_write[0]),
    .cfg_addr   (lane_cfg_addr[0]),
    .cfg_wdata  (lane_cfg_wdata[0]),
    .cfg_ack    (lane_cfg_ack[0]),
    .cfg_rdata  (lane_cfg_rdata[0]),
    .out_valid  (lane_out_valid[0]),
    .out_data   (lane_out_data[0]),
    .stat_flags (lane_flags[0]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  umnak_lane u_lane1 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[1]),
    .sym_start  (lane_sym_start[1]),
    .feed_valid (feed_valid[1]),
    .feed_data  (feed_data[1]),
    .prm_valid  (prm_valid[1]),
    .prm_data   (prm_data[1]),
    .cfg_req    (lane_cfg_req[1]),
    .cfg_write  (lane_cfg_write[1]),
    .cfg_addr   (lane_cfg_addr[1]),
    .cfg_wdata  (lane_cfg_wdata[1]),
    .cfg_ack    (lane_cfg_ack[1]),
    .cfg_rdata  (lane_cfg_rdata[1]),
    .out_valid  (lane_out_valid[1]),
    .out_data   (lane_out_data[1]),
    .stat_flags (lane_flags[1]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  umnak_lane u_lane2 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[2]),
    .sym_start  (lane_sym_start[2]),
    .feed_valid (feed_valid[2]),
    .feed_data  (feed_data[2]),
    .prm_valid  (prm_valid[2]),
    .prm_data   (prm_data[2]),
    .cfg_req    (lane_cfg_req[2]),
    .cfg_write  (lane_cfg_write[2]),
    .cfg_addr   (lane_cfg_addr[2]),
    .cfg_wdata  (lane_cfg_wdata[2]),
    .cfg_ack    (lane_cfg_ack[2]),
    .cfg_rdata  (lane_cfg_rdata[2]),
    .out_valid  (lane_out_valid[2]),
    .out_data   (lane_out_data[2]),
    .stat_flags (lane_flags[2]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  umnak_lane u_lane3 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[3]),
    .sym_start  (lane_sym_start[3]),
    .feed_valid (feed_valid[3]),
    .feed_data  (feed_data[3]),
    .prm_valid  (prm_valid[3]),
    .prm_data   (prm_data[3]),
    .cfg_req    (lane_cfg_req[3]),
    .cfg_write  (lane_cfg_write[3]),
    .cfg_addr   (lane_cfg_addr[3]),
    .cfg_wdata  (lane_cfg_wdata[3]),
    .cfg_ack    (lane_cfg_ack[3]),
    .cfg_rdata  (lane_cfg_rdata[3]),
    .out_valid  (lane_out_valid[3]),
    .out_data   (lane_out_data[3]),
    .stat_flags (lane_flags[3]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  umnak_lane u_lane4 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[4]),
    .sym_start  (lane_sym_start[4]),
    .feed_valid (feed_valid[4]),
    .feed_data  (feed_data[4]),
    .prm_valid  (prm_valid[4]),
    .prm_data   (prm_data[4]),
    .cfg_req    (lane_cfg_req[4]),
    .cfg_write  (lane_cfg_write[4]),
    .cfg_addr   (lane_cfg_addr[4]),
    .cfg_wdata  (lane_cfg_wdata[4]),
    .cfg_ack    (lane_cfg_ack[4]),
    .cfg_rdata  (lane_cfg_rdata[4]),
    .out_valid  (lane_out_valid[4]),
    .out_data   (lane_out_data[4]),
    .stat_flags (lane_flags[4]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  umnak_lane u_lane5 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[5]),
    .sym_start  (lane_sym_start[5]),
    .feed_valid (feed_valid[5]),
    .feed_data  (feed_data[5]),
    .prm_valid  (prm_valid[5]),
    .prm_data   (prm_data[5]),
    .cfg_req    (lane_cfg_req[5]),
    .cfg_write  (lane_cfg_write[5]),
    .cfg_addr   (lane_cfg_addr[5]),
    .cfg_wdata  (lane_cfg_wdata[5]),
    .cfg_ack    (lane_cfg_ack[5]),
    .cfg_rdata  (lane_cfg_rdata[5]),
    .out_valid  (lane_out_valid[5]),
    .out_data   (lane_out_data[5]),
    .stat_flags (lane_flags[5]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  umnak_lane u_lane6 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[6]),
    .sym_start  (lane_sym_start[6]),
    .feed_valid (feed_valid[6]),
    .feed_data  (feed_data[6]),
    .prm_valid  (prm_valid[6]),
    .prm_data   (prm_data[6]),
    .cfg_req    (lane_cfg_req[6]),
    .cfg_write  (lane_cfg_write[6]),
    .cfg_addr   (lane_cfg_addr[6]),
    .cfg_wdata  (lane_cfg_wdata[6]),
    .cfg_ack    (lane_cfg_ack[6]),
    .cfg_rdata  (lane_cfg_rdata[6]),
    .out_valid  (lane_out_valid[6]),
    .out_data   (lane_out_data[6]),
    .stat_flags (lane_flags[6]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  umnak_lane u_lane7 (
    .core_clk   (core_clk),
    .rst_n      (lane_rst_n[7]),
    .sym_start  (lane_sym_start[7]),
    .feed_valid (feed_valid[7]),
    .feed_data  (feed_data[7]),
    .prm_valid  (prm_valid[7]),
    .prm_data   (prm_data[7]),
    .cfg_req    (lane_cfg_req[7]),
    .cfg_write  (lane_cfg_write[7]),
    .cfg_addr   (lane_cfg_addr[7]),
    .cfg_wdata  (lane_cfg_wdata[7]),
    .cfg_ack    (lane_cfg_ack[7]),
    .cfg_rdata  (lane_cfg_rdata[7]),
    .out_valid  (lane_out_valid[7]),
    .out_data   (lane_out_data[7]),
    .stat_flags (lane_flags[7]),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // Lane outputs toward the east strip and the west region
  for (genvar n = 0; n < 8; n++) begin : g_out
    logic        out_valid_near;
    logic        out_valid_q;
    logic [31:0] out_data_near;
    logic [31:0] out_data_q;
    logic [1:0]  flags_q;
    logic        mute_q;
    logic        near_clk;
    logic        far_clk;

    top_pipe #(.WIDTH(1), .STAGES(1), .RESET(1'b1)) u_out_valid_near (
      .clk (core_clk),
      .rst (core_rst),
      .d   (lane_out_valid[n]),
      .q   (out_valid_near)
    );

    top_pipe #(.WIDTH(1), .STAGES(1), .RESET(1'b1)) u_out_valid (
      .clk (core_clk),
      .rst (core_rst),
      .d   (out_valid_near),
      .q   (out_valid_q)
    );

    // Each data stage is clocked when its valid bit comes in
    clock_gate u_cg_out_near (
      .clk         (core_clk),
      .enable      (lane_out_valid[n] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (near_clk)
    );

    clock_gate u_cg_out_far (
      .clk         (core_clk),
      .enable      (out_valid_near | core_rst),
      .test_enable (scan_en),
      .gated_clk   (far_clk)
    );

    top_pipe #(.WIDTH(32), .STAGES(1)) u_out_data_near (
      .clk (near_clk),
      .rst (core_rst),
      .d   (lane_out_data[n]),
      .q   (out_data_near)
    );

    top_pipe #(.WIDTH(32), .STAGES(1)) u_out_data (
      .clk (far_clk),
      .rst (core_rst),
      .d   (out_data_near),
      .q   (out_data_q)
    );

    top_pipe #(.WIDTH(2), .STAGES(2)) u_flags (
      .clk (core_clk),
      .rst (core_rst),
      .d   (lane_flags[n]),
      .q   (flags_q)
    );

    // The mute bit travels beside the lane's output pipeline and zeroes
    // whole words at the FIFO's write side, so valid keeps its pattern. It
    // stays on the free clock, so a MUTE write reaches the samples on the
    // same edge as in the ungated top.
    top_pipe #(.WIDTH(1), .STAGES(2), .RESET(1'b1)) u_mute (
      .clk (core_clk),
      .rst (core_rst),
      .d   (mute[n]),
      .q   (mute_q)
    );

    assign window_flag[n] = flags_q[0];
    assign delay_flag[n]  = flags_q[1];

    top_out_fifo u_fifo (
      .core_clk      (core_clk),
      .core_rst      (core_rst),
      .write_valid   (out_valid_q),
      .write_data    (out_data_q & ~{32{mute_q}}),
      .overflow_set  (overflow_set[n]),
      .underflow_set (underflow_set[n]),
      .dac_clk       (dac_clk[n]),
      .dac_rst       (dac_rst[n]),
      .dac_data      (dac_data[n]),
      .dac_valid     (dac_valid[n]),
      .test_enable   (scan_en)
    );
  end

  // Top chains are stitched in the layout flow, so their scan inputs have no
  // load in the RTL and their outputs are tied low until then.
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in     = scan_in[47:32];
  assign scan_out[47:32] = '0;

endmodule
