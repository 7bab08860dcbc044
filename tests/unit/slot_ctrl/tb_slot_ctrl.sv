// Directed test of top_slot_ctrl: parameter reads and the read clock gate
`timescale 1ns/1ps
module tb_slot_ctrl;

  localparam int PERIOD      = 10;
  localparam int WORDS       = 56;
  localparam int FIRST_READ  = 1;
  localparam int LAST_READ   = 11;
  localparam int FIRST_STROBE = 3;
  localparam int MAX_REPORTS = 20;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         sym_pulse = 1'b0;
  logic [3:0]   sym_index = '0;
  logic         header_valid = 1'b0;
  logic         word_last = 1'b0;
  logic [127:0] word_data = '0;
  logic [7:0]   have_symbol = 8'b1011_0110;
  logic         word_fire;
  logic         can_take;
  logic         slot_ok_now;

  logic [1:0]   bank_rd_en;
  logic [1:0]   bank_wr_en;
  logic [6:0]   bank_addr [2];
  logic [63:0]  bank_wdata;
  logic [63:0]  bank_rdata [2];
  logic [1:0]   bank_clk;

  logic         prm_strobe;
  logic [2:0]   prm_beam;
  logic         prm_send;
  logic         prm_consume;
  logic [63:0]  prm_data;
  logic         header_late_set;
  logic         header_framing_set;

  always #(PERIOD / 2) clk = !clk;

  assign word_fire = header_valid && can_take && !sym_pulse;

  top_slot_ctrl dut (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .sym_pulse          (sym_pulse),
    .sym_index          (sym_index),
    .header_valid       (header_valid),
    .word_fire          (word_fire),
    .word_last          (word_last),
    .word_data          (word_data),
    .can_take           (can_take),
    .slot_ok_now        (slot_ok_now),
    .have_symbol        (have_symbol),
    .bank_rd_en         (bank_rd_en),
    .bank_wr_en         (bank_wr_en),
    .bank_addr          (bank_addr),
    .bank_wdata         (bank_wdata),
    .bank_rdata         (bank_rdata),
    .prm_strobe         (prm_strobe),
    .prm_beam           (prm_beam),
    .prm_send           (prm_send),
    .prm_consume        (prm_consume),
    .prm_data           (prm_data),
    .header_late_set    (header_late_set),
    .header_framing_set (header_framing_set)
  );

  // Slot banks, gated as in the top
  for (genvar k = 0; k < 2; k++) begin : g_bank
    clock_gate u_cg (
      .clk         (clk),
      .enable      (bank_rd_en[k] | bank_wr_en[k] | rst),
      .test_enable (1'b0),
      .gated_clk   (bank_clk[k])
    );

    sram_128x64 u_bank (
      .clk   (bank_clk[k]),
      .rd_en (bank_rd_en[k]),
      .wr_en (bank_wr_en[k]),
      .addr  (bank_addr[k]),
      .wdata (bank_wdata),
      .rdata (bank_rdata[k])
    );
  end

  int errors = 0;
  int edge_index = 0;
  int late_flags = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("FAIL slot_ctrl: cycle %0d: %s", edge_index, text);
    end
  endtask

  function automatic logic [63:0] entry_value(input int header, input int entry);
    return {16'(header), 16'(entry), ~16'(header), ~16'(entry)};
  endfunction

  // Expected bank contents and the active bank
  int bank_header [2] = '{-1, -1};
  int active_bank = 0;
  int loaded_header = -1;

  // Expected read sequence, kept at every negative edge. The inputs then hold
  // the values that the next rising edge samples, since the driver changes
  // them shortly after each rising edge.
  int pulse_edge = -100;
  int read_edges = 0;
  int seen_read_edges = 0;
  int strobes = 0;
  int read_clock_idle = 0;
  int read_clock_window = 0;
  int beams_left = 0;
  logic expect_read_edge = 1'b1;
  logic [3:0] read_symbol;
  int read_header;
  logic read_slot_ok;

  always @(posedge dut.read_clk) read_edges++;

  always @(negedge clk) begin
    int since;
    int beam;
    logic read_edge;
    logic [63:0] expected;

    edge_index++;
    since = edge_index - pulse_edge;
    read_edge = (read_edges != seen_read_edges);
    seen_read_edges = read_edges;

    // Read clock: an edge in reset and from the first read to one past the last strobe
    if (read_edge && !expect_read_edge) begin
      read_clock_idle++;
      fail("read clock edge while the read sequence is idle");
    end
    if (!read_edge && expect_read_edge) begin
      read_clock_window++;
      fail($sformatf("no read clock edge %0d edges after the symbol start", since));
    end

    if (header_late_set) late_flags++;
    if (header_framing_set) fail("header framing flag");

    // Strobes, beams and entries
    if (!rst) begin
      if (since >= FIRST_STROBE && since < FIRST_STROBE + 8) begin
        beam = since - FIRST_STROBE;
        expected = entry_value(read_header, 8 * read_symbol + beam);

        strobes++;
        if (!prm_strobe) fail($sformatf("no strobe for beam %0d", beam));
        if (prm_beam !== 3'(beam)) fail($sformatf("beam %0d strobed as %0d", beam, prm_beam));
        if (prm_data !== expected) begin
          fail($sformatf("beam %0d of symbol %0d: entry %h, expected %h", beam, read_symbol, prm_data, expected));
        end
        if (prm_consume !== have_symbol[beam]) fail($sformatf("beam %0d: consume %b", beam, prm_consume));
        if (prm_send !== (have_symbol[beam] && read_slot_ok)) fail($sformatf("beam %0d: send %b", beam, prm_send));
      end else if (prm_strobe) begin
        fail($sformatf("strobe %0d edges after the symbol start", since));
      end

      // Beam registers back at 0 once the read clock has stopped
      if (since >= LAST_READ) begin
        if (dut.read_beam !== 3'd0 || dut.issue_beam !== 3'd0 || dut.back_beam !== 3'd0 || prm_beam !== 3'd0) begin
          beams_left++;
          fail($sformatf("beam registers %0d %0d %0d %0d after the read, expected 0",
                         dut.read_beam, dut.issue_beam, dut.back_beam, prm_beam));
        end
      end
    end

    // Expectation for the next rising edge
    if (sym_pulse) begin
      pulse_edge = edge_index + 1;
      read_symbol = sym_index;
      if (sym_index == 4'd0) begin
        read_slot_ok = (loaded_header >= 0);
        if (loaded_header >= 0) begin
          active_bank = 1 - active_bank;
          loaded_header = -1;
        end
      end
      read_header = bank_header[active_bank];
    end
    since = edge_index + 1 - pulse_edge;
    expect_read_edge = rst || (since >= FIRST_READ && since <= LAST_READ);
  end

  // Driver, shortly after each rising edge
  task automatic tick(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic symbol_start(input int symbol);
    sym_pulse = 1'b1;
    sym_index = 4'(symbol);
    tick();
    sym_pulse = 1'b0;
  endtask

  task automatic send_header(input int header);
    logic fired;

    for (int word = 0; word < WORDS; word++) begin
      header_valid = 1'b1;
      word_last    = (word == WORDS - 1);
      word_data    = {entry_value(header, 2 * word + 1), entry_value(header, 2 * word)};
      do begin
        @(negedge clk);
        fired = word_fire;
        tick();
      end while (!fired);
    end
    header_valid = 1'b0;
    word_last    = 1'b0;
    bank_header[1 - active_bank] = header;
    loaded_header = header;
  endtask

  task automatic read_symbols(input int first, input int count, input int gap);
    for (int symbol = first; symbol < first + count; symbol++) begin
      symbol_start(symbol);
      tick(gap);
    end
  endtask

  initial begin
    tick(4);
    rst = 1'b0;
    tick(6);

    // Slot 0 from header 1
    send_header(1);
    tick(5);
    read_symbols(0, 3, 25);

    // Header 2 arrives while symbol 3 is read
    fork
      send_header(2);
      begin
        tick(7);
        symbol_start(3);
      end
    join
    tick(20);
    read_symbols(12, 2, 17);

    // Slot 1 from header 2, then the last symbols of the slot
    read_symbols(0, 1, 30);
    read_symbols(5, 1, 14);
    read_symbols(13, 1, 40);

    // Slot 2 is missed and reads header 2 again, not sent
    read_symbols(0, 2, 25);

    if (late_flags != 1) fail($sformatf("%0d header late flags, expected 1", late_flags));
    if (strobes != 8 * 11) fail($sformatf("%0d strobes, expected %0d", strobes, 8 * 11));

    $display("%0d strobes, %0d read clock edges, %0d while idle, %0d missing, beam registers not at 0 in %0d cycles",
             strobes, read_edges, read_clock_idle, read_clock_window, beams_left);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(100_000);
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
