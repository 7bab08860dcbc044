// Transfers of the top at a reset pin that falls close to their handshake edge
`timescale 1ps/1ps
module tb_axil_reset_split (
  output bit done,
  output int errors
);

  localparam int CORE_HALF   = 452;
  localparam int CORE_PERIOD = 904;
  localparam int AXI_PERIOD  = 1808;
  localparam int DAC_HALF    = 4068;
  localparam int EARLY_LEAD  = 350;
  localparam int LATE_LAG    = 150;
  localparam int MAX_REPORTS = 20;

  localparam int EARLY = 0;
  localparam int LATE  = 1;
  localparam int TORN  = 2;

  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam logic [15:0] MUTE    = 16'h0024;
  localparam logic [15:0] TWIDDLE = 16'h3400;

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic [7:0]   dac_clk = '0;
  logic         core_rst_n [3] = '{default: 1'b0};
  logic         axi_rst_n [3] = '{default: 1'b0};
  logic [7:0]   dac_rst_n = '0;

  logic         s_axis_tvalid [3] = '{default: 1'b0};
  logic         s_axis_tready [3];
  logic [127:0] s_axis_tdata = '0;
  logic         s_axis_tlast = 1'b0;

  logic         awvalid [3] = '{default: 1'b0};
  logic         awready [3];
  logic [15:0]  awaddr [3];
  logic         wvalid [3] = '{default: 1'b0};
  logic         wready [3];
  logic [31:0]  wdata [3];
  logic         bvalid [3];
  logic         bready [3] = '{default: 1'b0};
  logic [1:0]   bresp [3];
  logic         arvalid [3] = '{default: 1'b0};
  logic         arready [3];
  logic [15:0]  araddr [3];
  logic         rvalid [3];
  logic         rready [3] = '{default: 1'b0};
  logic [31:0]  rdata [3];
  logic [1:0]   rresp [3];

  string        instance_name [3] = '{"early", "late", "torn"};
  int           reports = 0;

  task automatic fail(input string text);
    errors++;
    if (reports < MAX_REPORTS) begin
      reports++;
      $display("FAIL axil_reset_split: %s", text);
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

  // Three tops in lockstep. A zero-delay run can't show a fall that reaches
  // one register before an edge and another after it, so for a pin falling
  // 350 ps ahead of the edge the early top sees it EARLY_LEAD before the
  // edge, as a register does that sees the pin 200 ps late, and the late top
  // LATE_LAG after the edge, as one does that sees it 500 ps late. The
  // registers of a transfer must end up the same in both. The torn top follows the early one's pin, and
  // for the AXI4-Lite write it takes the late one's state, data and ready
  // registers after the edge, which with its own address capture is the
  // state that a split would leave.
  for (genvar i = 0; i < 3; i++) begin : g_dut
    logic [31:0] dac_data [8];
    logic [7:0]  dac_valid;
    logic [47:0] scan_out;

    umnak_mod u_dut (
      .core_clk (core_clk), .axi_clk (axi_clk),
      .dac_clk0 (dac_clk[0]), .dac_clk1 (dac_clk[1]), .dac_clk2 (dac_clk[2]), .dac_clk3 (dac_clk[3]),
      .dac_clk4 (dac_clk[4]), .dac_clk5 (dac_clk[5]), .dac_clk6 (dac_clk[6]), .dac_clk7 (dac_clk[7]),
      .core_rst_n (core_rst_n[i]), .axi_rst_n (axi_rst_n[i]),
      .dac_rst_n0 (dac_rst_n[0]), .dac_rst_n1 (dac_rst_n[1]), .dac_rst_n2 (dac_rst_n[2]), .dac_rst_n3 (dac_rst_n[3]),
      .dac_rst_n4 (dac_rst_n[4]), .dac_rst_n5 (dac_rst_n[5]), .dac_rst_n6 (dac_rst_n[6]), .dac_rst_n7 (dac_rst_n[7]),
      .s_axis_tvalid (s_axis_tvalid[i]), .s_axis_tready (s_axis_tready[i]), .s_axis_tdata (s_axis_tdata),
      .s_axis_tdest (3'd0), .s_axis_tuser (1'b1), .s_axis_tlast (s_axis_tlast),
      .s_axil_awvalid (awvalid[i]), .s_axil_awready (awready[i]), .s_axil_awaddr (awaddr[i]),
      .s_axil_wvalid (wvalid[i]), .s_axil_wready (wready[i]), .s_axil_wdata (wdata[i]), .s_axil_wstrb (4'hF),
      .s_axil_bvalid (bvalid[i]), .s_axil_bready (bready[i]), .s_axil_bresp (bresp[i]),
      .s_axil_arvalid (arvalid[i]), .s_axil_arready (arready[i]), .s_axil_araddr (araddr[i]),
      .s_axil_rvalid (rvalid[i]), .s_axil_rready (rready[i]), .s_axil_rdata (rdata[i]), .s_axil_rresp (rresp[i]),
      .dac_data0 (dac_data[0]), .dac_data1 (dac_data[1]), .dac_data2 (dac_data[2]), .dac_data3 (dac_data[3]),
      .dac_data4 (dac_data[4]), .dac_data5 (dac_data[5]), .dac_data6 (dac_data[6]), .dac_data7 (dac_data[7]),
      .dac_valid0 (dac_valid[0]), .dac_valid1 (dac_valid[1]), .dac_valid2 (dac_valid[2]), .dac_valid3 (dac_valid[3]),
      .dac_valid4 (dac_valid[4]), .dac_valid5 (dac_valid[5]), .dac_valid6 (dac_valid[6]), .dac_valid7 (dac_valid[7]),
      .scan_en (1'b0), .scan_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
    );
  end

  // Core accesses launched by each slave, and MUTE
  int          launches [3] = '{default: 0};
  bit          toggle_before [3] = '{default: 1'b0};
  logic [31:0] launch_wdata [3];
  logic [9:0]  launch_offset [3];
  logic [7:0]  mute [3];

  for (genvar i = 0; i < 3; i++) begin : g_launch
    always @(posedge axi_clk) begin
      if (g_dut[i].u_dut.u_axil.req_toggle != toggle_before[i]) launches[i]++;
      toggle_before[i] = g_dut[i].u_dut.u_axil.req_toggle;
    end

    assign launch_wdata[i]  = g_dut[i].u_dut.u_axil.req_wdata;
    assign launch_offset[i] = g_dut[i].u_dut.u_axil.req_offset;
    assign mute[i]          = g_dut[i].u_dut.u_regs.mute;
  end

  // AXI4-Lite master of one top. Inputs change 1 ps after an edge, and a
  // handshake is taken at the edge that ends a cycle with valid and ready
  // both high.
  task automatic axi_write(input int i, input logic [15:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit aw_done = 0;
    bit w_done = 0;
    bit answered = 0;
    int wait_edges = 0;
    awvalid[i] = 1'b1;
    awaddr[i]  = addr;
    wvalid[i]  = 1'b1;
    wdata[i]   = data;
    bready[i]  = 1'b1;
    resp       = 2'bxx;
    while (!answered && wait_edges < 80) begin
      @(posedge axi_clk);
      wait_edges++;
      if (awvalid[i] && awready[i]) aw_done = 1;
      if (wvalid[i] && wready[i]) w_done = 1;
      if (bready[i] && bvalid[i]) begin
        answered = 1;
        resp     = bresp[i];
      end
      #1;
      if (aw_done) awvalid[i] = 1'b0;
      if (w_done) wvalid[i] = 1'b0;
    end
    awvalid[i] = 1'b0;
    wvalid[i]  = 1'b0;
    bready[i]  = 1'b0;
  endtask

  task automatic axi_read(input int i, input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit ar_done = 0;
    bit answered = 0;
    int wait_edges = 0;
    arvalid[i] = 1'b1;
    araddr[i]  = addr;
    rready[i]  = 1'b1;
    resp       = 2'bxx;
    data       = 'x;
    while (!answered && wait_edges < 80) begin
      @(posedge axi_clk);
      wait_edges++;
      if (arvalid[i] && arready[i]) ar_done = 1;
      if (rready[i] && rvalid[i]) begin
        answered = 1;
        data     = rdata[i];
        resp     = rresp[i];
      end
      #1;
      if (ar_done) arvalid[i] = 1'b0;
    end
    arvalid[i] = 1'b0;
    rready[i]  = 1'b0;
  endtask

  task automatic expect_write(input int i, input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(i, addr, data, resp);
    if (resp !== 2'b00) fail($sformatf("%s top: write of %h to %h gave response %b", instance_name[i], data, addr, resp));
  endtask

  task automatic expect_read(input int i, input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(i, addr, data, resp);
    if (data !== value || resp !== 2'b00) begin
      fail($sformatf("%s top: read of %h gave %h/%b, expected %h", instance_name[i], addr, data, resp, value));
    end
  endtask

  // The same access on every top at once
  task automatic write_all(input logic [15:0] addr, input logic [31:0] data);
    for (int i = 0; i < 3; i++) begin
      fork
        automatic int k = i;
        expect_write(k, addr, data);
      join_none
    end
    wait fork;
  endtask

  task automatic read_all(input logic [15:0] addr, input logic [31:0] value);
    for (int i = 0; i < 3; i++) begin
      fork
        automatic int k = i;
        expect_read(k, addr, value);
      join_none
    end
    wait fork;
  endtask

  // A write whose answer a reset may take away
  task automatic write_unanswered(input int i, input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(i, addr, data, resp);
  endtask

  // Pin fall around the edge due in to_edge
  task automatic split_fall(input bit axi, input int to_edge);
    fork
      begin
        #(to_edge - EARLY_LEAD);
        if (axi) begin
          axi_rst_n[EARLY] = 1'b0;
          axi_rst_n[TORN]  = 1'b0;
        end else begin
          core_rst_n[EARLY] = 1'b0;
          core_rst_n[TORN]  = 1'b0;
        end
      end
      begin
        #(to_edge + LATE_LAG);
        if (axi) axi_rst_n[LATE] = 1'b0;
        else core_rst_n[LATE] = 1'b0;
      end
    join_none
  endtask

  task automatic rise_all(input bit axi);
    for (int i = 0; i < 3; i++) begin
      if (axi) axi_rst_n[i] = 1'b1;
      else core_rst_n[i] = 1'b1;
    end
  endtask

  // Registers that differ, early/late
  `define EARLY_LATE(path, name) \
    if (g_dut[EARLY].u_dut.path !== g_dut[LATE].u_dut.path) \
      differences = {differences, $sformatf(" %s %0h/%0h", name, g_dut[EARLY].u_dut.path, g_dut[LATE].u_dut.path)};

  // The late top's register into the torn one
  `define FROM_LATE(path) \
    force g_dut[TORN].u_dut.path = g_dut[LATE].u_dut.path; \
    release g_dut[TORN].u_dut.path;

  function automatic string slave_differences();
    string differences = "";
    `EARLY_LATE(u_axil.state, "state")
    `EARLY_LATE(u_axil.awready_q, "awready_q")
    `EARLY_LATE(u_axil.wready_q, "wready_q")
    `EARLY_LATE(u_axil.arready_q, "arready_q")
    `EARLY_LATE(u_axil.bvalid_q, "bvalid_q")
    `EARLY_LATE(u_axil.rvalid_q, "rvalid_q")
    `EARLY_LATE(u_axil.have_addr, "have_addr")
    `EARLY_LATE(u_axil.have_data, "have_data")
    `EARLY_LATE(u_axil.access_write, "access_write")
    `EARLY_LATE(u_axil.access_addr, "access_addr")
    `EARLY_LATE(u_axil.access_wdata, "access_wdata")
    `EARLY_LATE(u_axil.access_wstrb, "access_wstrb")
    `EARLY_LATE(u_axil.resp, "resp")
    `EARLY_LATE(u_axil.req_toggle, "req_toggle")
    return differences;
  endfunction

  function automatic string register_block_differences();
    string differences = "";
    `EARLY_LATE(u_regs.state, "state")
    `EARLY_LATE(u_regs.seen_toggle, "seen_toggle")
    `EARLY_LATE(u_regs.ack_toggle, "ack_toggle")
    `EARLY_LATE(u_regs.cfg_req, "cfg_req")
    `EARLY_LATE(u_regs.lanes_left, "lanes_left")
    return differences;
  endfunction

  function automatic string skid_differences();
    string differences = "";
    `EARLY_LATE(u_ingress.u_skid.out_valid, "out_valid")
    `EARLY_LATE(u_ingress.u_skid.skid_valid, "skid_valid")
    `EARLY_LATE(u_ingress.u_skid.out_data, "out_data")
    `EARLY_LATE(u_ingress.u_skid.skid_data, "skid_data")
    return differences;
  endfunction

  // A write held on every top whatever the handshakes. Returns 1 ps after
  // the edge on which the slaves raise awready_q and wready_q, so that both
  // handshakes complete on the next edge.
  task automatic offer_write_all(input logic [15:0] addr, input logic [31:0] data);
    for (int i = 0; i < 3; i++) begin
      awvalid[i] = 1'b1;
      awaddr[i]  = addr;
      wvalid[i]  = 1'b1;
      wdata[i]   = data;
    end
    do begin
      @(posedge axi_clk);
      #1;
    end while (!(g_dut[LATE].u_dut.u_axil.awready_q && g_dut[LATE].u_dut.u_axil.wready_q));
  endtask

  task automatic masters_off();
    for (int i = 0; i < 3; i++) begin
      awvalid[i]       = 1'b0;
      wvalid[i]        = 1'b0;
      arvalid[i]       = 1'b0;
      s_axis_tvalid[i] = 1'b0;
    end
  endtask

  initial begin
    string       differences;
    int          launches_before [3];
    errors = 0;
    repeat (20) @(posedge core_clk);
    #1;
    rise_all(1'b0);
    rise_all(1'b1);
    dac_rst_n = '1;
    repeat (40) @(posedge core_clk);
    #1;

    // MUTE write captured four edges before the fall, which completes in
    // the core domain although its answer is lost
    begin
      offer_write_all(MUTE, 32'h0000_005A);
      @(posedge axi_clk);
      #1;
      masters_off();
      repeat (4) @(posedge axi_clk);
      #1;
      for (int i = 0; i < 3; i++) axi_rst_n[i] = 1'b0;
      repeat (3) @(posedge axi_clk);
      #1;
      rise_all(1'b1);
      repeat (20) @(posedge axi_clk);
      #1;
      read_all(MUTE, 32'h0000_005A);
    end

    // SCRATCH write with axi_rst_n falling at its handshake edge, after a
    // MUTE write that leaves its address captured
    write_all(MUTE, 32'h0);
    for (int i = 0; i < 3; i++) launches_before[i] = launches[i];
    offer_write_all(SCRATCH, 32'hFFFF_FFFF);
    split_fall(1'b1, AXI_PERIOD - 1);
    @(posedge axi_clk);
    #1;
    masters_off();
    #9;
    differences = slave_differences();
    if (differences != "") begin
      fail({"AXI4-Lite slave registers after the handshake edge differ between an axi_rst_n fall before and after it (early/late):",
            differences});
    end
    `FROM_LATE(u_axil.state)
    `FROM_LATE(u_axil.awready_q)
    `FROM_LATE(u_axil.wready_q)
    `FROM_LATE(u_axil.arready_q)
    `FROM_LATE(u_axil.bvalid_q)
    `FROM_LATE(u_axil.rvalid_q)
    `FROM_LATE(u_axil.have_addr)
    `FROM_LATE(u_axil.have_data)
    `FROM_LATE(u_axil.access_wdata)
    `FROM_LATE(u_axil.access_wstrb)
    `FROM_LATE(u_axil.resp)
    `FROM_LATE(u_axil.rdata)
    repeat (3) @(posedge axi_clk);
    #1;
    rise_all(1'b1);
    repeat (30) @(posedge axi_clk);
    #1;
    for (int i = 0; i < 3; i++) begin
      if (launches[i] != launches_before[i]) begin
        fail($sformatf("%s top launched %0d core accesses after the SCRATCH write, the last writing %h to offset %0d",
                       instance_name[i], launches[i] - launches_before[i], launch_wdata[i], launch_offset[i]));
      end
      if (mute[i] !== 8'h00) begin
        fail($sformatf("MUTE is %h in the %s top after a write of ffffffff to SCRATCH", mute[i], instance_name[i]));
      end
    end
    read_all(MUTE, 32'h0);
    read_all(SCRATCH, 32'h0);

    // Lane write reaching the register block as core_rst_n falls
    begin
      for (int i = 0; i < 3; i++) begin
        fork
          automatic int k = i;
          write_unanswered(k, TWIDDLE, 32'h0000_1234);
        join_none
      end
      while (g_dut[LATE].u_dut.u_axil.req_toggle == g_dut[LATE].u_dut.u_regs.seen_toggle) begin
        @(posedge axi_clk);
        #1;
      end
      if (g_dut[LATE].u_dut.u_regs.state != g_dut[LATE].u_dut.u_regs.IDLE) fail("register block busy at the request");
      split_fall(1'b0, CORE_PERIOD - 1);
      @(posedge core_clk);
      #10;
      differences = register_block_differences();
      if (differences != "") begin
        fail({"register block registers after the request edge differ between a core_rst_n fall before and after it (early/late):",
              differences});
      end
      repeat (3) @(posedge core_clk);
      #1;
      rise_all(1'b0);
      wait fork;
    end

    // Stream word offered as core_rst_n falls
    repeat (30) @(posedge core_clk);
    #1;
    s_axis_tdata = {4{32'h5EED_0000}};
    for (int i = 0; i < 3; i++) s_axis_tvalid[i] = 1'b1;
    split_fall(1'b0, CORE_PERIOD - 1);
    @(posedge core_clk);
    #1;
    masters_off();
    #9;
    differences = skid_differences();
    if (differences != "") begin
      fail({"skid buffer registers after the offer edge differ between a core_rst_n fall before and after it (early/late):",
            differences});
    end
    repeat (3) @(posedge core_clk);
    #1;
    rise_all(1'b0);

    // Accesses well after the resets
    repeat (30) @(posedge core_clk);
    #1;
    write_all(SCRATCH, 32'h1234_5678);
    read_all(SCRATCH, 32'h1234_5678);
    write_all(MUTE, 32'h0000_0081);
    read_all(MUTE, 32'h0000_0081);

    done = 1'b1;
  end

  `undef EARLY_LATE
  `undef FROM_LATE

endmodule
