// Directed test of the top over a stand-in lane
`timescale 1ps/1ps
module tb_top;

  localparam int CORE_HALF = 452;
  localparam int DAC_HALF  = 4068;

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic [7:0]   dac_clk = '0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [7:0]   dac_rst_n = '0;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic [2:0]   s_axis_tdest = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;

  logic         awvalid = 1'b0;
  logic         awready;
  logic [15:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [15:0]  araddr = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;

  logic [31:0]  dac_data [8];
  logic [7:0]   dac_valid;
  logic [47:0]  scan_out;

  int           errors = 0;

  // axi_clk rises with every other rising edge of core_clk
  initial begin
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      axi_clk  = !axi_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end
  int dac_half [8] = '{default: DAC_HALF};
  logic [7:0] dac_run = '1;

  // Each converter clock has its own phase against core_clk
  for (genvar n = 0; n < 8; n++) begin : g_dac_clk
    initial begin
      #(113 + 1009 * n);
      forever begin
        #(dac_half[n]);
        if (dac_run[n]) dac_clk[n] = !dac_clk[n];
      end
    end
  end

  umnak_mod dut (
    .core_clk (core_clk), .axi_clk (axi_clk),
    .dac_clk0 (dac_clk[0]), .dac_clk1 (dac_clk[1]), .dac_clk2 (dac_clk[2]), .dac_clk3 (dac_clk[3]),
    .dac_clk4 (dac_clk[4]), .dac_clk5 (dac_clk[5]), .dac_clk6 (dac_clk[6]), .dac_clk7 (dac_clk[7]),
    .core_rst_n (core_rst_n), .axi_rst_n (axi_rst_n),
    .dac_rst_n0 (dac_rst_n[0]), .dac_rst_n1 (dac_rst_n[1]), .dac_rst_n2 (dac_rst_n[2]), .dac_rst_n3 (dac_rst_n[3]),
    .dac_rst_n4 (dac_rst_n[4]), .dac_rst_n5 (dac_rst_n[5]), .dac_rst_n6 (dac_rst_n[6]), .dac_rst_n7 (dac_rst_n[7]),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (s_axis_tready), .s_axis_tdata (s_axis_tdata),
    .s_axis_tdest (s_axis_tdest), .s_axis_tuser (s_axis_tuser), .s_axis_tlast (s_axis_tlast),
    .s_axil_awvalid (awvalid), .s_axil_awready (awready), .s_axil_awaddr (awaddr),
    .s_axil_wvalid (wvalid), .s_axil_wready (wready), .s_axil_wdata (wdata), .s_axil_wstrb (wstrb),
    .s_axil_bvalid (bvalid), .s_axil_bready (bready), .s_axil_bresp (bresp),
    .s_axil_arvalid (arvalid), .s_axil_arready (arready), .s_axil_araddr (araddr),
    .s_axil_rvalid (rvalid), .s_axil_rready (rready), .s_axil_rdata (rdata), .s_axil_rresp (rresp),
    .dac_data0 (dac_data[0]), .dac_data1 (dac_data[1]), .dac_data2 (dac_data[2]), .dac_data3 (dac_data[3]),
    .dac_data4 (dac_data[4]), .dac_data5 (dac_data[5]), .dac_data6 (dac_data[6]), .dac_data7 (dac_data[7]),
    .dac_valid0 (dac_valid[0]), .dac_valid1 (dac_valid[1]), .dac_valid2 (dac_valid[2]), .dac_valid3 (dac_valid[3]),
    .dac_valid4 (dac_valid[4]), .dac_valid5 (dac_valid[5]), .dac_valid6 (dac_valid[6]), .dac_valid7 (dac_valid[7]),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("FAIL %0t: %s", $time, text);
  endtask

  // AXI4-Lite accesses. Inputs change 1 ps after an edge, and a handshake is
  // counted at the edge that ends a cycle with valid and ready both high.
  task automatic axi_edge();
    @(posedge axi_clk);
    #1;
  endtask

  task automatic axil_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            output logic [1:0] resp);
    logic aw_done;
    logic w_done;
    logic b_seen;
    axi_edge();
    awvalid = 1'b1;
    awaddr  = addr;
    wvalid  = 1'b1;
    wdata   = data;
    wstrb   = strb;
    bready  = 1'b1;
    aw_done = 1'b0;
    w_done  = 1'b0;
    b_seen  = 1'b0;
    while (!b_seen) begin
      logic aw_fire;
      logic w_fire;
      aw_fire = awvalid && awready;
      w_fire  = wvalid && wready;
      b_seen  = bvalid;
      resp    = bresp;
      axi_edge();
      if (aw_fire) awvalid = 1'b0;
      if (w_fire) wvalid = 1'b0;
    end
    bready = 1'b0;
  endtask

  task automatic axil_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    logic r_seen;
    axi_edge();
    arvalid = 1'b1;
    araddr  = addr;
    rready  = 1'b1;
    r_seen  = 1'b0;
    while (!r_seen) begin
      logic ar_fire;
      ar_fire = arvalid && arready;
      r_seen  = rvalid;
      data    = rdata;
      resp    = rresp;
      axi_edge();
      if (ar_fire) arvalid = 1'b0;
    end
    rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] value, input logic [1:0] resp_expected);
    logic [31:0] data;
    logic [1:0]  resp;
    axil_read(addr, data, resp);
    if (data !== value || resp !== resp_expected) begin
      fail($sformatf("read %h gave %h/%0d, expected %h/%0d", addr, data, resp, value, resp_expected));
    end
  endtask

  task automatic expect_write(input logic [15:0] addr, input logic [31:0] value, input logic [3:0] strb,
                              input logic [1:0] resp_expected);
    logic [1:0] resp;
    axil_write(addr, value, strb, resp);
    if (resp !== resp_expected) begin
      fail($sformatf("write %h gave resp %0d, expected %0d", addr, resp, resp_expected));
    end
  endtask

  // Stream words
  function automatic logic [127:0] symbol_word(int beam, int symbol, int word);
    return {4{8'(beam), 8'(symbol), 16'(word)}};
  endfunction

  function automatic logic [63:0] entry(int slot, int index);
    return {16'(slot), 16'(index), 32'hC0DE_0000 + 32'(index)};
  endfunction

  task automatic send_word(input logic header, input int beam, input logic last, input logic [127:0] data);
    logic taken;
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = header;
    s_axis_tdest  = 3'(beam);
    s_axis_tlast  = last;
    s_axis_tdata  = data;
    taken = 1'b0;
    while (!taken) begin
      taken = s_axis_tready;
      @(posedge core_clk);
      #1;
    end
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_header(input int slot, input int words);
    for (int h = 0; h < words; h++) begin
      send_word(1'b1, 0, h == words - 1, {entry(slot, 2 * h + 1), entry(slot, 2 * h)});
    end
  endtask

  task automatic send_symbol(input int beam, input int symbol, input int words);
    for (int w = 0; w < words; w++) begin
      send_word(1'b0, beam, w == words - 1, symbol_word(beam, symbol, w));
    end
  endtask

  // Feed check of every lane at each symbol start. expect_symbol[n] is the
  // symbol number whose words lane n must get, or -1 for zeros.
  int expect_symbol [8];
  int expect_entry [8];
  int feeds_seen = 0;

  for (genvar n = 0; n < 8; n++) begin : g_feed_check
    int since_start = -1;
    int word = 0;

    always @(posedge core_clk) begin
      logic [127:0] feed;
      logic         valid;
      logic         start;
      logic         pvalid;
      logic [63:0]  pdata;
      case (n)
        0: begin valid = dut.u_lane0.feed_valid; feed = dut.u_lane0.feed_data; start = dut.u_lane0.sym_start; pvalid = dut.u_lane0.prm_valid; pdata = dut.u_lane0.prm_data; end
        1: begin valid = dut.u_lane1.feed_valid; feed = dut.u_lane1.feed_data; start = dut.u_lane1.sym_start; pvalid = dut.u_lane1.prm_valid; pdata = dut.u_lane1.prm_data; end
        2: begin valid = dut.u_lane2.feed_valid; feed = dut.u_lane2.feed_data; start = dut.u_lane2.sym_start; pvalid = dut.u_lane2.prm_valid; pdata = dut.u_lane2.prm_data; end
        3: begin valid = dut.u_lane3.feed_valid; feed = dut.u_lane3.feed_data; start = dut.u_lane3.sym_start; pvalid = dut.u_lane3.prm_valid; pdata = dut.u_lane3.prm_data; end
        4: begin valid = dut.u_lane4.feed_valid; feed = dut.u_lane4.feed_data; start = dut.u_lane4.sym_start; pvalid = dut.u_lane4.prm_valid; pdata = dut.u_lane4.prm_data; end
        5: begin valid = dut.u_lane5.feed_valid; feed = dut.u_lane5.feed_data; start = dut.u_lane5.sym_start; pvalid = dut.u_lane5.prm_valid; pdata = dut.u_lane5.prm_data; end
        6: begin valid = dut.u_lane6.feed_valid; feed = dut.u_lane6.feed_data; start = dut.u_lane6.sym_start; pvalid = dut.u_lane6.prm_valid; pdata = dut.u_lane6.prm_data; end
        default: begin valid = dut.u_lane7.feed_valid; feed = dut.u_lane7.feed_data; start = dut.u_lane7.sym_start; pvalid = dut.u_lane7.prm_valid; pdata = dut.u_lane7.prm_data; end
      endcase

      if (start) begin
        since_start = 0;
        word = 0;
      end else if (since_start >= 0) begin
        since_start++;
      end

      if (valid) begin
        int q;
        logic [127:0] want;
        if (word == 0 && since_start != 15) begin
          fail($sformatf("lane %0d feed starts %0d cycles after sym_start", n, since_start));
        end
        q = (word % 4) * 64 + word / 4;
        if (expect_symbol[n] < 0 || (q >= 99 && q <= 156)) begin
          want = '0;
        end else begin
          want = symbol_word(n, expect_symbol[n], (q + 99) % 256);
        end
        if (feed !== want) begin
          fail($sformatf("lane %0d feed word %0d is %h, expected %h", n, word, feed, want));
        end
        if (pvalid !== (expect_entry[n] >= 0) || (pvalid && pdata !== entry(0, expect_entry[n]))) begin
          fail($sformatf("lane %0d parameters %0d/%h, expected entry %0d", n, pvalid, pdata, expect_entry[n]));
        end
        word++;
        if (word == 256) begin
          feeds_seen++;
        end
      end
    end
  end

  // Lane samples in flight. Each lane's samples are unique over the test, so
  // a converter sample must be found among its own lane's, in order. Losses
  // are allowed only while loose[n] is set (a FIFO flush or a core reset).
  logic [31:0] lane_words [8][$];
  bit          loose [8];
  int          dac_samples [8];
  int          port_count [8];

  for (genvar n = 0; n < 8; n++) begin : g_lane_out
    always @(posedge core_clk) begin
      logic        valid;
      logic [31:0] data;
      case (n)
        0: begin valid = dut.u_lane0.out_valid; data = dut.u_lane0.out_data; end
        1: begin valid = dut.u_lane1.out_valid; data = dut.u_lane1.out_data; end
        2: begin valid = dut.u_lane2.out_valid; data = dut.u_lane2.out_data; end
        3: begin valid = dut.u_lane3.out_valid; data = dut.u_lane3.out_data; end
        4: begin valid = dut.u_lane4.out_valid; data = dut.u_lane4.out_data; end
        5: begin valid = dut.u_lane5.out_valid; data = dut.u_lane5.out_data; end
        6: begin valid = dut.u_lane6.out_valid; data = dut.u_lane6.out_data; end
        default: begin valid = dut.u_lane7.out_valid; data = dut.u_lane7.out_data; end
      endcase
      if (valid) begin
        lane_words[n].push_back(data);
      end
    end
  end

  // Beam mute: the setting each port follows, and the switch that the last
  // MUTE write started. After BVALID a port gives 3 or 4 samples with the old
  // setting at the FIFO's start level, and one more for each word that the
  // FIFO stands above it (plan, Beam mute).
  localparam int MUTE_FEWEST = 3;
  localparam int MUTE_BOUND  = 4;

  int         fifo_above [8];

  logic [7:0] mute_value = '0;
  logic [7:0] mute_request = '0;
  bit         mute_write_open = 0;
  bit         mute_now [8];
  bit         mute_next [8];
  bit         mute_switching [8];
  int         mute_from [8];
  int         mute_boundaries = 0;
  int         mute_fewest = 99;
  int         mute_most = -1;
  int         mute_switches = 0;
  logic [7:0] mute_patterns [10] = '{8'h12, 8'h00, 8'h09, 8'h00, 8'h48, 8'hC8, 8'h00, 8'hA5, 8'h5A, 8'h00};

  always @(posedge bvalid) begin
    if (mute_write_open) begin
      mute_write_open = 0;
      for (int n = 0; n < 8; n++) begin
        if (mute_request[n] != mute_value[n]) begin
          if (mute_switching[n]) fail($sformatf("converter %0d: MUTE changed again before the last change", n));
          mute_switching[n] = 1;
          mute_next[n]      = mute_request[n];
          // A sample loaded before BVALID and not yet checked counts before it
          mute_from[n] = port_count[n] + ((dac_clk[n] && dac_valid[n]) ? 1 : 0);
        end
      end
      mute_value = mute_request;
    end
  end

  // Whether sample port_count[n] follows a muted setting
  task automatic follow_mute(input int n, input logic [31:0] data, output bit muted);
    int offset;
    bit fits_new;
    muted = mute_now[n];
    if (!mute_switching[n]) return;
    offset   = port_count[n] - 1 - mute_from[n];
    fits_new = mute_next[n] ? (data === 32'd0) : (data !== 32'd0);
    if (fits_new || offset >= MUTE_BOUND + fifo_above[n]) begin
      if (!fits_new || offset < MUTE_FEWEST + fifo_above[n]) begin
        fail($sformatf("converter %0d: MUTE %0d reached the port at sample %0d after BVALID, expected %0d to %0d",
                       n, mute_next[n], offset, MUTE_FEWEST + fifo_above[n], MUTE_BOUND + fifo_above[n]));
      end
      mute_boundaries++;
      if (offset < mute_fewest) mute_fewest = offset;
      if (offset > mute_most) mute_most = offset;
      mute_now[n]       = mute_next[n];
      mute_switching[n] = 0;
    end
    muted = mute_now[n];
  endtask

  task automatic write_mute(input logic [7:0] value);
    mute_switches  += $countones(value ^ mute_value);
    mute_request    = value;
    mute_write_open = 1;
    expect_write(16'h0024, {24'hFF_FFFF, value}, 4'hF, 2'b00);
    if (mute_write_open) begin
      mute_write_open = 0;
      fail($sformatf("no BVALID for the MUTE write of %h", value));
    end
  endtask

  // Converter ports, judged on the falling edge of their clocks
  task automatic check_port(input int n, input logic valid, input logic [31:0] data);
    int found;
    bit muted;
    if (!valid) begin
      if (data !== 32'd0) fail($sformatf("converter %0d data %h without valid", n, data));
      return;
    end
    dac_samples[n]++;
    port_count[n]++;

    // A muted word stands for the lane's next sample
    follow_mute(n, data, muted);
    if (muted) begin
      if (data !== 32'd0) fail($sformatf("converter %0d gave %h while muted", n, data));
      if (lane_words[n].size() == 0) begin
        fail($sformatf("converter %0d gave a muted sample ahead of its lane", n));
      end else begin
        void'(lane_words[n].pop_front());
      end
      return;
    end

    found = -1;
    for (int i = 0; i < lane_words[n].size(); i++) begin
      if (lane_words[n][i] === data) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("converter %0d gave %h, not the next sample of lane %0d (%0d waiting, first %h)",
                     n, data, n, lane_words[n].size(), lane_words[n].size() > 0 ? lane_words[n][0] : 32'hx));
      return;
    end
    if (found > 0 && !loose[n]) begin
      fail($sformatf("converter %0d lost %0d samples before %h", n, found, data));
    end
    repeat (found + 1) void'(lane_words[n].pop_front());
  endtask

  for (genvar n = 0; n < 8; n++) begin : g_dac_check
    always @(negedge dac_clk[n]) begin
      check_port(n, dac_valid[n], dac_data[n]);
    end
  end

  initial begin
    logic [1:0]  resp;
    logic [31:0] data;

    for (int n = 0; n < 8; n++) begin
      expect_symbol[n] = -1;
      expect_entry[n]  = -1;
      dac_samples[n]   = 0;
    end

    // Reset
    repeat (20) @(posedge core_clk);
    if (s_axis_tready !== 1'b0) fail("tready high in reset");
    #1;
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    dac_rst_n  = '1;
    repeat (20) @(posedge core_clk);
    if (s_axis_tready !== 1'b1) fail("tready low after reset");

    $display("%0t: Registers", $time);
    // Registers
    expect_read(16'h0000, 32'h554D_0001, 2'b00);
    expect_write(16'h0004, 32'h1234_5678, 4'hF, 2'b00);
    expect_read(16'h0004, 32'h1234_5678, 2'b00);
    expect_write(16'h0004, 32'h0, 4'h3, 2'b10);
    expect_read(16'h0004, 32'h1234_5678, 2'b00);
    expect_read(16'h9000, 32'h0, 2'b10);
    expect_read(16'h0200, 32'h0, 2'b00);
    expect_write(16'h9008, 32'h0000_0400, 4'hF, 2'b00);
    expect_read(16'h3010, 32'h0002_0404, 2'b00);
    expect_read(16'h8000, 32'h0007_0400, 2'b00);
    expect_read(16'h0020, 32'h0000_CCAA, 2'b00);
    expect_read(16'h0014, 32'h0, 2'b00);
    expect_read(16'h0024, 32'h0, 2'b00);
    expect_write(16'h0024, 32'hFFFF_FF5A, 4'hF, 2'b00);
    expect_read(16'h0024, 32'h0000_005A, 2'b00);
    expect_write(16'h0024, 32'h0, 4'hF, 2'b00);
    expect_read(16'h0024, 32'h0, 2'b00);

    $display("%0t: Header of slot 0", $time);
    // Header of slot 0 and one symbol per beam, then run
    send_header(0, 56);
    for (int b = 0; b < 8; b++) begin
      send_symbol(b, 0, 198);
    end
    for (int n = 0; n < 8; n++) begin
      expect_symbol[n] = 0;
      expect_entry[n]  = n;
    end
    expect_write(16'h0010, 32'h1, 4'hF, 2'b00);

    $display("%0t: Symbol 1 for beams", $time);
    // Symbol 1 for beams 0 to 3 only, and one with a framing error on beam 4.
    // The broken symbol keeps its place, so beam 4 is fed zeros without an
    // underrun, and beams 5 to 7 underrun.
    send_symbol(4, 1, 100);
    for (int b = 0; b < 4; b++) begin
      send_symbol(b, 1, 198);
    end
    wait (feeds_seen == 8);
    for (int n = 0; n < 8; n++) begin
      expect_symbol[n] = (n < 4) ? 1 : -1;
      expect_entry[n]  = (n < 4) ? 8 + n : -1;
    end
    wait (feeds_seen == 16);

    // No beam has a symbol from symbol 2 on
    for (int n = 0; n < 8; n++) begin
      expect_symbol[n] = -1;
      expect_entry[n]  = -1;
    end
    expect_read(16'h0014, 32'h0000_10E0, 2'b00);
    expect_read(16'h0018, 32'h0000_0001, 2'b00);
    expect_write(16'h0014, 32'h0000_10E0, 4'hF, 2'b00);
    expect_read(16'h0014, 32'h0, 2'b00);

    $display("%0t: Samples reach", $time);
    // Samples reach the converters
    repeat (3000) @(posedge core_clk);
    for (int n = 0; n < 8; n++) begin
      if (dac_samples[n] < 200) fail($sformatf("converter %0d gave %0d samples", n, dac_samples[n]));
    end
    expect_read(16'h001C, 32'h0, 2'b00);

    // Beam mute switches. Each write lands 2 core cycles later in the lanes'
    // 9-cycle sample period than the one before, so nine of them meet every
    // phase of the FIFO writes.
    $display("%0t: Beam mute", $time);
    for (int n = 0; n < 8; n++) begin
      dac_samples[n] = 0;
    end
    for (int k = 0; k < 10; k++) begin
      write_mute(mute_patterns[k]);
      repeat (201) axi_edge();
      for (int n = 0; n < 8; n++) begin
        if (mute_switching[n]) fail($sformatf("converter %0d never followed MUTE %h", n, mute_patterns[k]));
      end
    end
    for (int n = 0; n < 8; n++) begin
      if (dac_samples[n] < 440) fail($sformatf("converter %0d gave %0d samples over the mute switches", n, dac_samples[n]));
    end
    expect_read(16'h001C, 32'h0, 2'b00);

    // Converter 2 stops low for 20 periods and overflows, converter 3 runs
    // fast and underflows, and both refill and play again. Converter 3 is
    // muted and stays muted through its flush.
    write_mute(8'h08);
    repeat (100) axi_edge();
    loose[2] = 1;
    loose[3] = 1;
    @(negedge dac_clk[2]);
    dac_run[2] = 1'b0;
    dac_half[3] = 3600;
    repeat (20 * 9) @(posedge core_clk);
    dac_run[2] = 1'b1;
    dac_half[3] = DAC_HALF;
    dac_samples[2] = 0;
    dac_samples[3] = 0;
    repeat (40 * 9) @(posedge core_clk);
    expect_read(16'h001C, 32'h0000_0804, 2'b00);
    if (dac_samples[2] < 20 || dac_samples[3] < 20) fail("converters 2 and 3 did not recover");
    loose[2] = 0;
    expect_write(16'h001C, 32'h0000_0804, 4'hF, 2'b00);
    expect_read(16'h001C, 32'h0, 2'b00);

    // Both FIFOs are back at their start level, so a switch reaches either
    // port within the bound. Converter 3's zero words carried no place in
    // its lane's sequence, so it stays loose through its next underflow.
    write_mute(8'h04);
    repeat (200) axi_edge();

    // A second underflow raises its flag again
    dac_half[3] = 3600;
    repeat (20 * 9) @(posedge core_clk);
    dac_half[3] = DAC_HALF;
    repeat (40 * 9) @(posedge core_clk);
    loose[3] = 0;
    expect_read(16'h001C, 32'h0000_0800, 2'b00);
    expect_write(16'h001C, 32'h0000_0800, 4'hF, 2'b00);

    // Converter 4 holds its clock low for three more periods, so its FIFO
    // stands three words above the start level, and each switch then leaves
    // three more old samples. The switches meet every phase as above.
    $display("%0t: Beam mute with a fuller FIFO", $time);
    @(negedge dac_clk[4]);
    dac_run[4] = 1'b0;
    #(7 * DAC_HALF - 10);
    dac_run[4] = 1'b1;
    fifo_above[4] = 3;
    repeat (20) axi_edge();
    for (int k = 0; k < 10; k++) begin
      write_mute((k % 2 == 0) ? 8'h14 : 8'h04);
      repeat (201) axi_edge();
      if (mute_switching[4]) fail("converter 4 never followed MUTE");
    end
    expect_read(16'h001C, 32'h0, 2'b00);

    $display("%0t: A core reset mid-run", $time);
    // A core reset mid-run: SLVERR for a core access, then everything
    // restarts with MUTE cleared
    for (int n = 0; n < 8; n++) begin
      loose[n] = 1;
    end
    core_rst_n <= 1'b0;
    expect_read(16'h0010, 32'h0, 2'b10);
    expect_read(16'h0004, 32'h1234_5678, 2'b00);
    core_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);
    expect_read(16'h0010, 32'h0, 2'b00);
    expect_read(16'h0024, 32'h0, 2'b00);

    // Slot 0 without its header: every beam is fed zeros with its parameters
    // missing, and its complete symbol still leaves the bank
    $display("%0t: Missed slot", $time);
    for (int b = 0; b < 8; b++) begin
      send_symbol(b, 2, 198);
    end
    for (int n = 0; n < 8; n++) begin
      expect_symbol[n] = -1;
      expect_entry[n]  = -1;
    end
    feeds_seen = 0;

    // Every lane has been still since the reset, so nothing is in flight
    for (int n = 0; n < 8; n++) begin
      if (dac_valid[n]) fail($sformatf("converter %0d still valid long after the core reset", n));
      lane_words[n].delete();
      loose[n]       = 0;
      mute_now[n]    = 0;
      dac_samples[n] = 0;
      fifo_above[n]  = 0;
    end
    mute_value = '0;
    expect_write(16'h0010, 32'h1, 4'hF, 2'b00);
    for (int b = 0; b < 8; b++) begin
      send_symbol(b, 3, 198);
    end
    wait (feeds_seen == 16);
    expect_read(16'h0014, 32'h0001_0000, 2'b00);
    for (int n = 0; n < 8; n++) begin
      if (dac_samples[n] < 100) fail($sformatf("converter %0d gave %0d samples after the restart", n, dac_samples[n]));
    end

    // MUTE is kept through an axi reset
    write_mute(8'h81);
    repeat (100) axi_edge();

    // An axi reset during a lane read: the next access waits for it and
    // completes normally
    $display("%0t: Axi reset during a core access", $time);
    fork
      begin
        logic [31:0] dropped_data;
        logic [1:0]  dropped_resp;
        axil_read(16'h5008, dropped_data, dropped_resp);
      end
      begin
        do axi_edge(); while (dut.u_axil.state != dut.u_axil.WAIT_CORE);
        axi_rst_n = 1'b0;
        #1;
        if (arready || awready || wready || rvalid || bvalid) fail("AXI4-Lite handshake output high in reset");
      end
    join_any
    disable fork;
    arvalid = 1'b0;
    rready  = 1'b0;
    repeat (4) axi_edge();
    axi_rst_n = 1'b1;
    repeat (12) axi_edge();
    expect_read(16'h0004, 32'h0, 2'b00);
    expect_read(16'h4008, 32'h0003_0002, 2'b00);
    expect_read(16'h0024, 32'h0000_0081, 2'b00);
    for (int n = 0; n < 8; n++) begin
      dac_samples[n] = 0;
    end
    repeat (40 * 9) @(posedge core_clk);
    for (int n = 0; n < 8; n++) begin
      if (dac_samples[n] < 30) fail($sformatf("converter %0d gave %0d samples after the axi reset", n, dac_samples[n]));
    end

    $display("MUTE: %0d switches reached the ports, %0d expected, from %0d to %0d samples after BVALID",
             mute_boundaries, mute_switches, mute_fewest, mute_most);
    if (mute_boundaries != mute_switches) fail("a MUTE switch never reached its port");

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end


  initial begin
    #(2000 * 1000 * 1000);
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
