// Four-state reset check of umnak_lane from an unknown start
module tb_lane_reset;

  localparam int PERIOD       = 9864;
  localparam int FEED_DELAY   = 10;
  localparam int RESET_CYCLES = 16;
  localparam int PLAY_BEFORE  = 3;
  localparam int PLAY_AFTER   = 3;
  localparam int RESET_AT     = 3000;

  // delay of 100 samples, rate 5000, rate change 300, Doppler offset -2000
  localparam logic [63:0] ENTRY = {16'd300, 16'd5000, 16'd3200, 16'hf830};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sym_start = 1'b0;
  logic         feed_valid = 1'b0;
  logic [127:0] feed_data = '0;
  logic         prm_valid = 1'b0;
  logic [63:0]  prm_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [9:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         out_valid;
  logic [31:0]  out_data;
  logic [1:0]   stat_flags;
  logic [3:0]   scan_out;

  umnak_lane dut (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .sym_start  (sym_start),
    .feed_valid (feed_valid),
    .feed_data  (feed_data),
    .prm_valid  (prm_valid),
    .prm_data   (prm_data),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .stat_flags (stat_flags),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int failures = 0;
  int samples = 0;
  int nonzero_samples = 0;
  bit watching = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    $display("FAIL lane_reset: %s", what);
    failures++;
  endtask

  task automatic finish_run();
    if (failures == 0) begin
      $display("PASS lane_reset: gated groups at their reset values after both resets, outputs known to cycle %0d, %0d samples (%0d nonzero)",
               cycle, samples, nonzero_samples);
    end
    $finish;
  endtask

  task automatic tick(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  // outputs
  // Every output is a register with a reset, so from the first cycle after
  // the power-up reset none may carry an X or Z bit.
  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(out_valid)) fail($sformatf("out_valid is %b at cycle %0d", out_valid, cycle));
      if ($isunknown(out_data)) fail($sformatf("out_data is %h at cycle %0d", out_data, cycle));
      if ($isunknown(cfg_ack)) fail($sformatf("cfg_ack is %b at cycle %0d", cfg_ack, cycle));
      if ($isunknown(cfg_rdata)) fail($sformatf("cfg_rdata is %h at cycle %0d", cfg_rdata, cycle));
      if ($isunknown(stat_flags)) fail($sformatf("stat_flags is %b at cycle %0d", stat_flags, cycle));
      if (failures > 0) finish_run();
      if (out_valid === 1'b1) begin
        samples++;
        if (out_data !== 32'd0) nonzero_samples++;
      end
    end
  end

  // gated registers with a reset
  task automatic expect_reset(input string name, input logic [63:0] value, input string after);
    if ($isunknown(value) || value != 64'd0) begin
      fail($sformatf("%s is %h after %s at cycle %0d, not its reset value 0", name, value, after, cycle));
    end
  endtask

  task automatic check_gated(input string after);
    expect_reset("u_interpolator.u_pointer.pointer", dut.u_interpolator.u_pointer.pointer, after);
    expect_reset("u_interpolator.u_pointer.rate", dut.u_interpolator.u_pointer.rate, after);
    expect_reset("u_interpolator.u_pointer.correction", dut.u_interpolator.u_pointer.correction, after);
    expect_reset("u_interpolator.u_pointer.change", dut.u_interpolator.u_pointer.change, after);
    expect_reset("u_interpolator.u_pointer.doppler", dut.u_interpolator.u_pointer.doppler, after);
    expect_reset("u_interpolator.u_pointer.theta", dut.u_interpolator.u_pointer.theta, after);
    expect_reset("u_interpolator.u_pointer.anchored", dut.u_interpolator.u_pointer.anchored, after);
    expect_reset("u_interpolator.u_pointer.next_committed", dut.u_interpolator.u_pointer.next_committed, after);
    expect_reset("u_interpolator.u_pointer.drop_committed", dut.u_interpolator.u_pointer.drop_committed, after);
    expect_reset("u_interpolator.u_pointer.pointer_drop_committed",
                 dut.u_interpolator.u_pointer.pointer_drop_committed, after);
    expect_reset("u_interpolator.u_pointer.correction_committed",
                 dut.u_interpolator.u_pointer.correction_committed, after);
    expect_reset("u_interpolator.u_pointer.anchored_committed",
                 dut.u_interpolator.u_pointer.anchored_committed, after);
    expect_reset("u_config.xform_last", dut.u_config.xform_last, after);
    expect_reset("u_config.xform_max", dut.u_config.xform_max, after);
    expect_reset("u_rotator.out_data", dut.u_rotator.out_data, after);
    if (failures > 0) finish_run();
  endtask

  // configuration port
  task automatic access(input logic write, input logic [9:0] addr, input logic [31:0] data,
                        output logic [31:0] result);
    int waited;
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    tick(1);
    cfg_req = 1'b0;
    waited  = 0;
    while (cfg_ack !== 1'b1) begin
      tick(1);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("no cfg_ack for address %03x by cycle %0d", addr, cycle));
        finish_run();
      end
    end
    result = cfg_rdata;
    tick(1);
  endtask

  // Both tables are written through the port, since the SRAMs start unknown
  // and an unknown twiddle or coefficient would reach out_data.
  task automatic write_tables();
    logic [31:0] result;
    for (int k = 0; k < 256; k++) begin
      access(1'b1, 10'(256 + k), {16'(k * 96), 16'(32767 - k * 64)}, result);
    end
    for (int w = 0; w < 128; w++) begin
      access(1'b1, 10'(512 + 2 * w), {16'(900 + 7 * w), 16'(1200 - 5 * w)}, result);
      access(1'b1, 10'(512 + 2 * w + 1), {16'(400 + 3 * w), 16'(2000 - 9 * w)}, result);
    end
  endtask

  // status, transform counts and a coefficient word
  task automatic read_registers();
    logic [31:0] result;
    access(1'b0, 10'h000, 32'd0, result);
    access(1'b0, 10'h001, 32'd0, result);
    access(1'b0, 10'h002, 32'd0, result);
    access(1'b0, 10'h203, 32'd0, result);
    access(1'b1, 10'h000, 32'd3, result);
  endtask

  // One symbol period: the start, the entry and 256 feed words, then the
  // register reads once the transform is done.
  task automatic play(input int period);
    sym_start = 1'b1;
    tick(1);
    sym_start = 1'b0;
    prm_valid = 1'b1;
    prm_data  = ENTRY;
    tick(FEED_DELAY - 1);
    for (int n = 0; n < 256; n++) begin
      feed_valid = 1'b1;
      for (int j = 0; j < 4; j++) begin
        feed_data[32 * j +: 32] = {16'(((n * 29 + j * 7 + period) % 1024) - 512),
                                   16'(((n * 53 + j * 11 + period * 3) % 1024) - 512)};
      end
      tick(1);
    end
    feed_valid = 1'b0;
    feed_data  = '0;
    tick(PERIOD / 2);
    read_registers();
  endtask

  task automatic wait_period_end(input int started);
    if (cycle - started < PERIOD) begin
      tick(PERIOD - (cycle - started));
    end
  endtask

  task automatic apply_reset(input string after);
    rst_n = 1'b0;
    tick(RESET_CYCLES);
    rst_n = 1'b1;
    tick(1);
    check_gated(after);
  endtask

  initial begin
    int started;

    // The SRAM wrappers' request checks see unknown enables until the first
    // reset edge, so they are held off until the reset has acted.
    $assertoff(0, dut);

    #1;
    if (!$isunknown(dut.u_interpolator.u_pointer.pointer) || !$isunknown(dut.u_config.xform_last)
        || !$isunknown(dut.u_rotator.out_data)) begin
      fail("the registers do not start unknown, so the run proves nothing about the reset");
      finish_run();
    end

    apply_reset("the power-up reset");
    $asserton(0, dut);
    watching = 1'b1;

    write_tables();
    for (int p = 0; p < PLAY_BEFORE; p++) begin
      started = cycle;
      play(p);
      wait_period_end(started);
    end

    // The core reset lands mid-slot and away from a symbol start, so only
    // the reset term can open the pointer's commit gate.
    sym_start = 1'b1;
    tick(1);
    sym_start = 1'b0;
    tick(RESET_AT);
    wait (dut.u_interpolator.u_pointer.step_q == 4'd2);
    #1;
    if (dut.u_interpolator.u_pointer.theta === 20'd0 || dut.u_interpolator.u_pointer.doppler === 16'd0) begin
      fail($sformatf("the pointer's phase or Doppler step is still 0 before the core reset at cycle %0d", cycle));
      finish_run();
    end
    apply_reset("the core reset in play");

    samples         = 0;
    nonzero_samples = 0;
    for (int p = 0; p < PLAY_AFTER; p++) begin
      started = cycle;
      play(PLAY_BEFORE + p);
      wait_period_end(started);
    end

    if (nonzero_samples == 0) begin
      fail($sformatf("no nonzero sample after the core reset by cycle %0d, so the lane did not play", cycle));
    end
    finish_run();
  end

endmodule
