// Unit testbench of lane_transform over three rotating symbol buffers
`timescale 1ns / 1ps

module tb_lane_transform;

  localparam int MaxSymbols = 16;

  logic clk = 1'b0;
  always #0.452 clk = !clk;

  // Case files
  logic [127:0] feed_words   [MaxSymbols * 256];
  logic [127:0] expect_words [MaxSymbols * 256];
  logic [15:0]  timing       [MaxSymbols * 2];
  logic [31:0]  table_words  [256];
  logic [31:0]  late         [6];

  int symbols;
  int late_entry;
  int late_write_symbol;
  int late_read_symbol;
  int cycle_bound;
  logic [31:0] late_value;

  // Unit under test
  logic         rst = 1'b1;
  logic         sym_start = 1'b0;
  logic         feed_valid = 1'b0;
  logic [127:0] feed_data = '0;
  logic         buf_rd_en;
  logic         buf_wr_en;
  logic [7:0]   buf_addr;
  logic [127:0] buf_wdata;
  logic [127:0] buf_rdata;
  logic         xform_done;
  logic [13:0]  xform_cycles;
  logic         tw_req = 1'b0;
  logic         tw_write = 1'b0;
  logic [7:0]   tw_addr = '0;
  logic [31:0]  tw_wdata = '0;
  logic         tw_ack;
  logic [31:0]  tw_rdata;

  lane_transform u_dut (
    .clk          (clk),
    .rst          (rst),
    .sym_start    (sym_start),
    .feed_valid   (feed_valid),
    .feed_data    (feed_data),
    .buf_rd_en    (buf_rd_en),
    .buf_wr_en    (buf_wr_en),
    .buf_addr     (buf_addr),
    .buf_wdata    (buf_wdata),
    .buf_rdata    (buf_rdata),
    .xform_done   (xform_done),
    .xform_cycles (xform_cycles),
    .tw_req       (tw_req),
    .tw_write     (tw_write),
    .tw_addr      (tw_addr),
    .tw_wdata     (tw_wdata),
    .tw_ack       (tw_ack),
    .tw_rdata     (tw_rdata)
  );

  // Symbol buffers
  // The transform role moves on by one buffer at every sym_start. The
  // checker reads a finished buffer through the same port while it holds
  // another role.
  int           role = 0;
  int           check_buffer = -1;
  logic         check_rd_en = 1'b0;
  logic [7:0]   check_addr = '0;
  logic [127:0] buffer_rdata [3];

  for (genvar b = 0; b < 3; b++) begin : g_buffer
    logic       rd_en;
    logic       wr_en;
    logic [7:0] addr;

    assign rd_en = (role == b) ? buf_rd_en : (check_buffer == b && check_rd_en);
    assign wr_en = (role == b) ? buf_wr_en : 1'b0;
    assign addr  = (role == b) ? buf_addr : check_addr;

    sram_256x128 u_buf (
      .clk   (clk),
      .rd_en (rd_en),
      .wr_en (wr_en),
      .addr  (addr),
      .wdata (buf_wdata),
      .rdata (buffer_rdata[b])
    );
  end

  assign buf_rdata = buffer_rdata[role];

  // Cycle count and monitors
  int errors = 0;
  int cycle = 0;
  int start_cycle = 0;
  int done_cycle [MaxSymbols];
  int done_count [MaxSymbols];
  int symbol = -1;
  int largest = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (sym_start) begin
      role <= (role + 1) % 3;
      start_cycle = cycle;
    end
    if (!rst && buf_rd_en && buf_wr_en) begin
      $display("ERROR cycle %0d: buffer read and write together", cycle);
      errors++;
    end
    if (xform_done && !rst) begin
      if (symbol < 0) begin
        $display("ERROR cycle %0d: xform_done before any symbol", cycle);
        errors++;
      end else begin
        done_count[symbol]++;
        done_cycle[symbol] = cycle;
        if (!buf_wr_en) begin
          $display("ERROR symbol %0d: xform_done without a write", symbol);
          errors++;
        end
        if (int'(xform_cycles) != cycle - start_cycle) begin
          $display("ERROR symbol %0d: xform_cycles %0d, counted %0d", symbol, xform_cycles, cycle - start_cycle);
          errors++;
        end
        if (int'(xform_cycles) > cycle_bound) begin
          $display("ERROR symbol %0d: xform_cycles %0d above %0d", symbol, xform_cycles, cycle_bound);
          errors++;
        end
        if (int'(xform_cycles) > largest) begin
          largest = int'(xform_cycles);
        end
        $display("symbol %0d: xform_cycles %0d", symbol, xform_cycles);
      end
    end
    if (!rst && buf_wr_en && symbol >= 0 && done_count[symbol] > 0 && !xform_done) begin
      $display("ERROR cycle %0d: buffer write after xform_done", cycle);
      errors++;
    end
  end

  // Twiddle access
  task automatic twiddle_access(input logic write, input int entry, input logic [31:0] value,
                                output logic [31:0] data, output int ack_cycle);
    tw_req   <= 1'b1;
    tw_write <= write;
    tw_addr  <= 8'(entry);
    tw_wdata <= value;
    @(posedge clk);
    tw_req <= 1'b0;
    do begin
      @(posedge clk);
    end while (!tw_ack);
    data      = tw_rdata;
    ack_cycle = cycle;
  endtask

  // Buffer check
  // Reads every word of a finished buffer, one per cycle, and compares it
  // in the cycle after its read.
  int         check_symbol = -1;
  int         check_pending = -1;
  logic       check_valid = 1'b0;
  logic [7:0] check_word = '0;
  int         checked = 0;

  always @(posedge clk) begin
    check_valid <= check_rd_en;
    check_word  <= check_addr;
    if (check_valid) begin
      if (buffer_rdata[check_buffer] !== expect_words[check_symbol * 256 + int'(check_word)]) begin
        if (errors < 20) begin
          $display("ERROR symbol %0d word %0d: got %032x expected %032x", check_symbol, check_word,
                   buffer_rdata[check_buffer], expect_words[check_symbol * 256 + int'(check_word)]);
        end
        errors++;
      end
      checked++;
    end
    if (check_pending >= 0) begin
      check_symbol  <= check_pending;
      check_buffer  <= (check_pending + 1) % 3;
      check_pending <= -1;
      check_rd_en   <= 1'b1;
      check_addr    <= '0;
    end else if (check_rd_en) begin
      check_rd_en <= check_addr != 8'd255;
      check_addr  <= check_addr + 8'd1;
    end
  end

  // Late twiddle accesses
  // A write during the transform of one symbol must wait for its end and
  // take effect from the next symbol on.
  task automatic late_accesses(input int index);
    logic [31:0] data;
    int ack_cycle;
    if (index == late_write_symbol) begin
      repeat (1000) @(posedge clk);
      twiddle_access(1'b1, late_entry, late_value, data, ack_cycle);
      if (ack_cycle <= done_cycle[index] || ack_cycle > done_cycle[index] + 4) begin
        $display("ERROR late write acknowledged in cycle %0d, transform done in %0d", ack_cycle, done_cycle[index]);
        errors++;
      end
    end
    if (index == late_read_symbol) begin
      repeat (1500) @(posedge clk);
      twiddle_access(1'b0, late_entry, '0, data, ack_cycle);
      if (ack_cycle <= done_cycle[index] || ack_cycle > done_cycle[index] + 4 || data !== late_value) begin
        $display("ERROR late read %08x in cycle %0d, transform done in %0d", data, ack_cycle, done_cycle[index]);
        errors++;
      end
    end
    if (index == late_read_symbol + 1) begin
      repeat (3) @(posedge clk);
      twiddle_access(1'b0, 0, '0, data, ack_cycle);
      if (ack_cycle > start_cycle + 8 || data !== table_words[0]) begin
        $display("ERROR read during the feed: %08x in cycle %0d", data, ack_cycle);
        errors++;
      end
    end
  endtask

  // Feed of one symbol
  task automatic feed_symbol(input int index);
    repeat (int'(timing[2 * index]) - 1) @(posedge clk);
    for (int n = 0; n < 256; n++) begin
      feed_valid <= 1'b1;
      feed_data  <= feed_words[index * 256 + n];
      @(posedge clk);
    end
    feed_valid <= 1'b0;
    feed_data  <= '0;
  endtask

  initial begin
    logic [31:0] data;
    int ack_cycle;

    $readmemh("feed.hex", feed_words);
    $readmemh("expect.hex", expect_words);
    $readmemh("timing.hex", timing);
    $readmemh("twiddle.hex", table_words);
    $readmemh("late.hex", late);
    symbols           = int'(late[0]);
    late_entry        = int'(late[1]);
    late_value        = late[2];
    late_write_symbol = int'(late[3]);
    late_read_symbol  = int'(late[4]);
    cycle_bound       = int'(late[5]);
    if (symbols < 1 || symbols > MaxSymbols) begin
      $fatal(1, "bad symbol count %0d", symbols);
    end
    for (int s = 0; s < MaxSymbols; s++) begin
      done_count[s] = 0;
      done_cycle[s] = 0;
    end

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // Load and read back the twiddle table
    for (int k = 0; k < 256; k++) begin
      twiddle_access(1'b1, k, table_words[k], data, ack_cycle);
    end
    for (int k = 0; k < 256; k++) begin
      twiddle_access(1'b0, k, '0, data, ack_cycle);
      if (data !== table_words[k]) begin
        $display("ERROR twiddle entry %0d reads %08x, expected %08x", k, data, table_words[k]);
        errors++;
      end
    end
    repeat (20) @(posedge clk);

    for (int s = 0; s <= symbols; s++) begin
      sym_start <= 1'b1;
      @(posedge clk);
      sym_start <= 1'b0;
      symbol = s;
      if (s > 0) begin
        check_pending <= s - 1;
      end
      if (s > 0 && done_count[s - 1] != 1) begin
        $display("ERROR symbol %0d: %0d xform_done pulses", s - 1, done_count[s - 1]);
        errors++;
      end
      fork
        if (s < symbols) feed_symbol(s);
        if (s < symbols) late_accesses(s);
      join
      if (s < symbols) begin
        while (cycle < start_cycle + int'(timing[2 * s + 1])) begin
          @(posedge clk);
        end
      end
    end

    repeat (300) @(posedge clk);
    if (checked != 256 * symbols) begin
      $display("ERROR %0d buffer words checked, expected %0d", checked, 256 * symbols);
      errors++;
    end
    $display("largest xform_cycles %0d", largest);
    if (errors != 0) begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1, "lane_transform unit test failed");
    end
    $display("UNIT PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "time-out");
  end

endmodule
