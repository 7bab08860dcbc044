// Testbench that plays umnak_lane over a run of symbols and records its samples
module tb_lane_play;

  parameter int TAPS = 8;

  localparam int PERIOD      = 9864;
  localparam int MAX_PERIODS = 32;
  localparam int FEED_DELAY  = 10;
  localparam int WRITES      = 512;
  localparam int READ_WORD   = 77;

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

  umnak_lane #(.TAPS(TAPS)) dut (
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

  logic [41:0]  writes [WRITES];
  logic [127:0] feed [MAX_PERIODS * 256];
  logic [64:0]  entries [MAX_PERIODS];
  int           periods;
  int           cycle = 0;
  int           out_file;
  int           idle_errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (out_valid) begin
      $fwrite(out_file, "sample %0d %08x\n", cycle, out_data);
    end else if (out_data != 32'd0) begin
      idle_errors <= idle_errors + 1;
    end
  end

  task automatic tick(int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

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
    while (!cfg_ack) begin
      tick(1);
      waited++;
      if (waited > 20000) begin
        $display("UNIT FAIL: no cfg_ack for address %03x", addr);
        $finish;
      end
    end
    result = cfg_rdata;
    tick(1);
  endtask

  initial begin
    logic [31:0] result;
    logic [31:0] coef_low;
    logic [31:0] coef_high;
    logic [31:0] status;
    logic [31:0] xform_last;
    logic [1:0]  flags_before;

    if (!$value$plusargs("periods=%d", periods)) begin
      $display("UNIT FAIL: no +periods");
      $finish;
    end
    $readmemh("writes.hex", writes);
    $readmemh("feed.hex", feed, 0, periods * 256 - 1);
    $readmemh("entries.hex", entries, 0, periods - 1);
    out_file = $fopen("samples.txt", "w");

    tick(20);
    rst_n = 1'b1;
    tick(20);

    for (int n = 0; n < WRITES; n++) begin
      access(1'b1, writes[n][41:32], writes[n][31:0], result);
    end

    for (int p = 0; p < periods; p++) begin
      sym_start = 1'b1;
      $fwrite(out_file, "start %0d %0d\n", p, cycle);
      tick(1);
      sym_start = 1'b0;
      prm_valid = entries[p][64];
      prm_data  = entries[p][63:0];
      tick(FEED_DELAY - 1);
      for (int n = 0; n < 256; n++) begin
        feed_valid = 1'b1;
        feed_data  = feed[p * 256 + n];
        tick(1);
      end
      feed_valid = 1'b0;
      feed_data  = '0;
      tick(PERIOD - FEED_DELAY - 256);
    end
    tick(PERIOD + 100);

    flags_before = stat_flags;
    access(1'b0, 10'h000, 32'd0, status);
    access(1'b0, 10'h001, 32'd0, xform_last);
    access(1'b0, 10'(512 + 2 * READ_WORD), 32'd0, coef_low);
    access(1'b0, 10'(512 + 2 * READ_WORD + 1), 32'd0, coef_high);
    access(1'b1, 10'h000, 32'd3, result);
    tick(2);
    $fdisplay(out_file, "end flags %0d status %0d xform_last %0d coef %08x%08x idle_errors %0d cleared %0d",
              flags_before, status, xform_last, coef_high, coef_low, idle_errors, stat_flags);
    $fclose(out_file);
    $finish;
  end

endmodule
