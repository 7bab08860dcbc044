// Control outputs of the synthesized top after reset, from an unknown start
`timescale 1ps/1fs

module xcheck_tb;

  localparam real CORE_HALF = 452.1;
  localparam real DAC_HALF = 4069.0;
  localparam int RESET_CORE_CYCLES = 60;
  localparam int CHECKED_CORE_CYCLES = 400;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [7:0] dac_clk = '0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [7:0] dac_rst_n = '0;

  wire s_axis_tready;
  wire s_axil_awready;
  wire s_axil_wready;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire s_axil_rvalid;
  wire [1:0] s_axil_bresp;
  wire [1:0] s_axil_rresp;
  wire [31:0] s_axil_rdata;
  wire [31:0] dac_data [8];
  wire [7:0] dac_valid;
  wire [47:0] scan_out;

  umnak_mod dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .dac_clk0(dac_clk[0]),
    .dac_clk1(dac_clk[1]),
    .dac_clk2(dac_clk[2]),
    .dac_clk3(dac_clk[3]),
    .dac_clk4(dac_clk[4]),
    .dac_clk5(dac_clk[5]),
    .dac_clk6(dac_clk[6]),
    .dac_clk7(dac_clk[7]),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .dac_rst_n0(dac_rst_n[0]),
    .dac_rst_n1(dac_rst_n[1]),
    .dac_rst_n2(dac_rst_n[2]),
    .dac_rst_n3(dac_rst_n[3]),
    .dac_rst_n4(dac_rst_n[4]),
    .dac_rst_n5(dac_rst_n[5]),
    .dac_rst_n6(dac_rst_n[6]),
    .dac_rst_n7(dac_rst_n[7]),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(128'd0),
    .s_axis_tdest(3'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(16'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(16'd0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .dac_data0(dac_data[0]),
    .dac_data1(dac_data[1]),
    .dac_data2(dac_data[2]),
    .dac_data3(dac_data[3]),
    .dac_data4(dac_data[4]),
    .dac_data5(dac_data[5]),
    .dac_data6(dac_data[6]),
    .dac_data7(dac_data[7]),
    .dac_valid0(dac_valid[0]),
    .dac_valid1(dac_valid[1]),
    .dac_valid2(dac_valid[2]),
    .dac_valid3(dac_valid[3]),
    .dac_valid4(dac_valid[4]),
    .dac_valid5(dac_valid[5]),
    .dac_valid6(dac_valid[6]),
    .dac_valid7(dac_valid[7]),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(48'd0),
    .scan_out(scan_out)
  );

  // Clocks
  // axi_clk is core_clk halved and edge-aligned with it. The converter clocks
  // start at their own phases, since they are asynchronous to the core.
  always #(CORE_HALF) core_clk = ~core_clk;

  always @(posedge core_clk) axi_clk <= ~axi_clk;

  for (genvar lane = 0; lane < 8; lane++) begin : g_dac
    initial begin
      #(137.0 + 911.0 * lane);
      forever #(DAC_HALF) dac_clk[lane] = ~dac_clk[lane];
    end
  end

  // Checks
  logic checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  task automatic judge(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknown < 20) begin
        $display("FAIL xcheck %s is %b at %0.1f ns", name, value, $realtime / 1000.0);
      end
      unknown++;
    end
    samples++;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      judge("s_axis_tready", s_axis_tready);
      judge("s_axil_awready", s_axil_awready);
      judge("s_axil_wready", s_axil_wready);
      judge("s_axil_bvalid", s_axil_bvalid);
      judge("s_axil_arready", s_axil_arready);
      judge("s_axil_rvalid", s_axil_rvalid);
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_valid
    always @(negedge dac_clk[lane]) begin
      if (checking) begin
        judge($sformatf("dac_valid%0d", lane), dac_valid[lane]);
      end
    end
  end

  // Resets
  // Every reset port is held low long enough for each domain, including three
  // converter clock cycles, then all are released together between edges.
  initial begin
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    #(200.0);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    dac_rst_n = '1;
    checking = 1'b1;
    repeat (CHECKED_CORE_CYCLES) @(posedge core_clk);
    checking = 1'b0;

    if (unknown > 0) begin
      $error("FAIL xcheck: %0d of %0d samples of control outputs unknown after reset", unknown, samples);
    end else begin
      $display("PASS xcheck: %0d samples of 14 control outputs over %0d core cycles after reset, none unknown",
               samples, CHECKED_CORE_CYCLES);
    end
    $finish;
  end

endmodule
