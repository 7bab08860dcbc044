// Handshake outputs of the top through reset pulses of the least length
`timescale 1ps/1ps
module tb_reset_gate (
  output bit done,
  output int errors
);

  localparam int CORE_HALF   = 452;
  localparam int CORE_PERIOD = 904;
  localparam int AXI_PERIOD  = 1808;
  localparam int DAC_HALF    = 4068;
  localparam int HEADER      = 56;
  localparam int MAX_REPORTS = 30;

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic [7:0]   dac_clk = '0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [7:0]   dac_rst_n = '0;

  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;

  logic         awvalid = 1'b0;
  logic         awready;
  logic [15:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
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

  string        setting = "start";
  int           reports = 0;

  task automatic fail(input string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("FAIL reset_gate: %s (%s)", text, setting);
    end
  endtask

  // axi_clk rises with every other rising edge of core_clk
  initial begin
    while (!done) begin
      #(CORE_HALF);
      core_clk = 1'b1;
      axi_clk  = !axi_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end
  end

  // Converter clocks
  for (genvar n = 0; n < 8; n++) begin : g_dac_clk
    initial begin
      #(113 + 1009 * n);
      while (!done) #(DAC_HALF) dac_clk[n] = !dac_clk[n];
    end
  end

  // Top over stand-in lanes
  umnak_mod dut (
    .core_clk (core_clk), .axi_clk (axi_clk),
    .dac_clk0 (dac_clk[0]), .dac_clk1 (dac_clk[1]), .dac_clk2 (dac_clk[2]), .dac_clk3 (dac_clk[3]),
    .dac_clk4 (dac_clk[4]), .dac_clk5 (dac_clk[5]), .dac_clk6 (dac_clk[6]), .dac_clk7 (dac_clk[7]),
    .core_rst_n (core_rst_n), .axi_rst_n (axi_rst_n),
    .dac_rst_n0 (dac_rst_n[0]), .dac_rst_n1 (dac_rst_n[1]), .dac_rst_n2 (dac_rst_n[2]), .dac_rst_n3 (dac_rst_n[3]),
    .dac_rst_n4 (dac_rst_n[4]), .dac_rst_n5 (dac_rst_n[5]), .dac_rst_n6 (dac_rst_n[6]), .dac_rst_n7 (dac_rst_n[7]),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (s_axis_tready), .s_axis_tdata (s_axis_tdata),
    .s_axis_tdest (3'd0), .s_axis_tuser (1'b1), .s_axis_tlast (s_axis_tlast),
    .s_axil_awvalid (awvalid), .s_axil_awready (awready), .s_axil_awaddr (awaddr),
    .s_axil_wvalid (wvalid), .s_axil_wready (wready), .s_axil_wdata (wdata), .s_axil_wstrb (4'hF),
    .s_axil_bvalid (bvalid), .s_axil_bready (bready), .s_axil_bresp (bresp),
    .s_axil_arvalid (arvalid), .s_axil_arready (arready), .s_axil_araddr (araddr),
    .s_axil_rvalid (rvalid), .s_axil_rready (rready), .s_axil_rdata (rdata), .s_axil_rresp (rresp),
    .dac_data0 (dac_data[0]), .dac_data1 (dac_data[1]), .dac_data2 (dac_data[2]), .dac_data3 (dac_data[3]),
    .dac_data4 (dac_data[4]), .dac_data5 (dac_data[5]), .dac_data6 (dac_data[6]), .dac_data7 (dac_data[7]),
    .dac_valid0 (dac_valid[0]), .dac_valid1 (dac_valid[1]), .dac_valid2 (dac_valid[2]), .dac_valid3 (dac_valid[3]),
    .dac_valid4 (dac_valid[4]), .dac_valid5 (dac_valid[5]), .dac_valid6 (dac_valid[6]), .dac_valid7 (dac_valid[7]),
    .scan_en (1'b0), .scan_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // Reset windows, from the fall of the pin to the edge after the stretched
  // reset ends. Outputs are judged just before each edge, where a handshake
  // completes.
  bit  core_window = 0;
  bit  core_stretch_seen = 0;
  int  core_rise_edge = -1;
  int  core_edge = 0;
  int  core_reopen = 0;
  int  stream_taken_at = -1;

  bit  axi_window = 0;
  bit  axi_stretch_seen = 0;
  int  axi_rise_edge = -1;
  int  axi_edge = 0;
  int  axi_reopen = 0;

  // Optional text of a report. A conditional between two string literals
  // would pad the shorter one.
  function automatic string note(input bit on, input string text);
    if (on) return text;
    return "";
  endfunction

  always @(posedge core_clk) begin
    core_edge++;
    if (core_window) begin
      if (dut.u_core_reset.rst) begin
        core_stretch_seen = 1;
      end else if (core_stretch_seen) begin
        core_window = 0;
        core_reopen = core_edge - core_rise_edge;
      end
    end
    if (s_axis_tvalid && s_axis_tready && stream_taken_at < 0) begin
      stream_taken_at = core_edge - core_rise_edge;
    end
    if (core_window && s_axis_tready) begin
      fail($sformatf("s_axis_tready high before core edge %0d from the rise%s", core_edge - core_rise_edge,
                     note(s_axis_tvalid, ", a word taken inside the reset")));
    end
  end

  always @(posedge axi_clk) begin
    axi_edge++;
    if (axi_window) begin
      if (dut.u_axi_reset.rst) begin
        axi_stretch_seen = 1;
      end else if (axi_stretch_seen) begin
        axi_window = 0;
        axi_reopen = axi_edge - axi_rise_edge;
      end
    end
    if (axi_window) begin
      int since = axi_edge - axi_rise_edge;
      if (awready) fail($sformatf("s_axil_awready high before axi_clk edge %0d from the rise%s", since,
                                  note(awvalid, ", address taken")));
      if (wready) fail($sformatf("s_axil_wready high before axi_clk edge %0d from the rise%s", since,
                                 note(wvalid, ", data taken")));
      if (arready) fail($sformatf("s_axil_arready high before axi_clk edge %0d from the rise%s", since,
                                  note(arvalid, ", address taken")));
      if (bvalid) fail($sformatf("s_axil_bvalid high before axi_clk edge %0d from the rise", since));
      if (rvalid) fail($sformatf("s_axil_rvalid high before axi_clk edge %0d from the rise", since));
    end
  end

  // Reset pulse, with edges counted from the rise
  task automatic pin_pulse(input bit axi, input int cycles);
    if (axi) begin
      axi_rst_n        = 1'b0;
      axi_window       = 1;
      axi_stretch_seen = 0;
      axi_rise_edge    = axi_edge + cycles;
      #(cycles * AXI_PERIOD);
      axi_rst_n = 1'b1;
    end else begin
      core_rst_n        = 1'b0;
      core_window       = 1;
      core_stretch_seen = 0;
      core_rise_edge    = core_edge + cycles;
      #(cycles * CORE_PERIOD);
      core_rst_n = 1'b1;
    end
  endtask

  // AXI4-Lite master. Inputs change 1 ps after an edge, and a handshake is
  // taken at the edge that ends a cycle with valid and ready both high.
  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp,
                           output bit answered);
    bit aw_done = 0;
    bit w_done = 0;
    int wait_edges = 0;
    awvalid  = 1'b1;
    awaddr   = addr;
    wvalid   = 1'b1;
    wdata    = data;
    bready   = 1'b1;
    answered = 0;
    while (!answered && wait_edges < 60) begin
      @(posedge axi_clk);
      wait_edges++;
      if (awvalid && awready) aw_done = 1;
      if (wvalid && wready) w_done = 1;
      if (bready && bvalid) begin
        answered = 1;
        resp     = bresp;
      end
      #1;
      if (aw_done) awvalid = 1'b0;
      if (w_done) wvalid = 1'b0;
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit answered);
    bit ar_done = 0;
    int wait_edges = 0;
    arvalid  = 1'b1;
    araddr   = addr;
    rready   = 1'b1;
    answered = 0;
    while (!answered && wait_edges < 60) begin
      @(posedge axi_clk);
      wait_edges++;
      if (arvalid && arready) ar_done = 1;
      if (rready && rvalid) begin
        answered = 1;
        data     = rdata;
        resp     = rresp;
      end
      #1;
      if (ar_done) arvalid = 1'b0;
    end
    arvalid = 1'b0;
    rready  = 1'b0;
  endtask

  // Header word h of a slot header
  function automatic logic [127:0] header_word(input int h);
    return {32'hA11C_0000 + 32'(2 * h + 1), 32'h0, 32'hA11C_0000 + 32'(2 * h), 32'h0};
  endfunction

  // Stream master, one slot header offered from now on
  task automatic send_header();
    for (int h = 0; h < HEADER; h++) begin
      bit taken = 0;
      s_axis_tvalid = 1'b1;
      s_axis_tdata  = header_word(h);
      s_axis_tlast  = (h == HEADER - 1);
      while (!taken) begin
        @(posedge core_clk);
        taken = s_axis_tready;
        #1;
      end
    end
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
  endtask

  // Stream port through a core reset pulse, with a slot header offered from
  // the fall. The header must load whole afterwards.
  task automatic stream_pulse(input int cycles, input int offset);
    logic [31:0] status;
    logic [1:0]  resp;
    bit          answered;
    setting = $sformatf("core_rst_n low %0d cycles from %0d ps after a core edge", cycles, offset);
    stream_taken_at = -1;

    // A loaded slot bank would hold the word in the skid buffer, whose ready
    // then stays low whatever the gate does, so the banks start empty.
    core_rst_n = 1'b0;
    #(4 * CORE_PERIOD);
    core_rst_n = 1'b1;
    #(20 * CORE_PERIOD);

    @(posedge core_clk);
    #(offset);
    fork
      pin_pulse(1'b0, cycles);
      send_header();
    join
    if (core_window) fail("the stretched core reset never ended");
    #(20 * CORE_PERIOD);
    axi_read(16'h0014, status, resp, answered);
    if (!answered || resp !== 2'b00) begin
      fail("no STATUS read after the header");
    end else if (status[17] !== 1'b0) begin
      fail($sformatf("STATUS %h after the header, which broke", status));
    end
    $display("reset_gate: %s: port open for core edge %0d from the rise, first word taken on edge %0d",
             setting, core_reopen, stream_taken_at);
  endtask

  // AXI4-Lite port through an AXI reset pulse, with a SCRATCH write and read
  // offered from the first edge after the fall. On a busy port a lane read
  // is waiting for the core domain when the pin falls.
  task automatic axi_pulse(input int cycles, input int offset, input bit busy, input logic [31:0] value);
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [31:0] data;
    bit          write_answered;
    bit          read_answered;
    setting = $sformatf("axi_rst_n low %0d cycles from %0d ps after an axi_clk edge%s", cycles, offset,
                        note(busy, ", lane read under way"));
    @(posedge axi_clk);
    if (busy) begin
      bit taken = 0;
      #1;
      arvalid = 1'b1;
      araddr  = 16'h5008;
      while (dut.u_axil.state != dut.u_axil.WAIT_CORE) begin
        @(posedge axi_clk);
        if (arvalid && arready) taken = 1;
        #1;
        if (taken) arvalid = 1'b0;
      end
      #(offset - 1);
    end else begin
      #(offset);
    end
    fork
      pin_pulse(1'b1, cycles);
      begin
        arvalid = 1'b0;
        @(posedge axi_clk);
        #1;
        fork
          axi_write(16'h0004, value, write_resp, write_answered);
          axi_read(16'h0004, data, read_resp, read_answered);
        join
      end
    join
    if (axi_window) fail("the stretched AXI reset never ended");
    if (!write_answered) begin
      fail("no response to the write offered in the reset");
    end else if (write_resp !== 2'b00) begin
      fail($sformatf("write offered in the reset gave response %0d", write_resp));
    end
    if (!read_answered) begin
      fail("no response to the read offered in the reset");
    end else if (read_resp !== 2'b00 || data !== value) begin
      fail($sformatf("read offered in the reset gave %h/%0d, expected %h", data, read_resp, value));
    end
    $display("reset_gate: %s: port open for axi_clk edge %0d from the rise", setting, axi_reopen);
    #(10 * AXI_PERIOD);
  endtask

  initial begin
    int offsets [3];
    errors = 0;
    repeat (20) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    dac_rst_n  = '1;
    repeat (40) @(posedge core_clk);

    // Just after an edge, mid-cycle and just before the next edge
    offsets = '{1, CORE_HALF, CORE_PERIOD - 1};
    for (int cycles = 2; cycles <= 3; cycles++) begin
      foreach (offsets[k]) stream_pulse(cycles, offsets[k]);
    end

    offsets = '{1, AXI_PERIOD / 2, AXI_PERIOD - 1};
    for (int cycles = 2; cycles <= 3; cycles++) begin
      foreach (offsets[k]) begin
        axi_pulse(cycles, offsets[k], 1'b0, 32'h5C00_0000 + 32'(16 * cycles + k));
        axi_pulse(cycles, offsets[k], 1'b1, 32'h5C10_0000 + 32'(16 * cycles + k));
      end
    end

    done = 1'b1;
  end

endmodule
