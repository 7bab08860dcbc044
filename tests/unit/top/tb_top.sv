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

  // Every symbol word the source sends is kept for the feed checks
  logic [127:0] sent [8][16][198];
  bit           sent_whole [8][16];

  task automatic send_symbol(input int beam, input int symbol, input int words);
    for (int w = 0; w < words; w++) begin
      sent[beam][symbol][w] = symbol_word(beam, symbol, w);
      send_word(1'b0, beam, w == words - 1, sent[beam][symbol][w]);
    end
    sent_whole[beam][symbol] = (words == 198);
  endtask

  // Feed word w of a start: bin word q = 64 (w mod 4) + floor(w / 4), which
  // is grid word q + 99 modulo 256 and zero from 99 to 156
  function automatic logic [127:0] feed_word(int beam, int symbol, int word);
    int q;
    q = (word % 4) * 64 + word / 4;
    if (symbol < 0 || (q >= 99 && q <= 156)) return '0;
    return sent[beam][symbol][(q + 99) % 256];
  endfunction

  function automatic string symbol_name(int symbol);
    return (symbol < 0) ? "a missed symbol" : $sformatf("symbol %0d", symbol);
  endfunction

  function automatic logic [127:0] buffer_word(int n, int i);
    case (n)
      0: return dut.u_lane0.buffer[i];
      1: return dut.u_lane1.buffer[i];
      2: return dut.u_lane2.buffer[i];
      3: return dut.u_lane3.buffer[i];
      4: return dut.u_lane4.buffer[i];
      5: return dut.u_lane5.buffer[i];
      6: return dut.u_lane6.buffer[i];
      default: return dut.u_lane7.buffer[i];
    endcase
  endfunction

  function automatic int buffer_words(int n);
    case (n)
      0: return dut.u_lane0.buffer_words;
      1: return dut.u_lane1.buffer_words;
      2: return dut.u_lane2.buffer_words;
      3: return dut.u_lane3.buffer_words;
      4: return dut.u_lane4.buffer_words;
      5: return dut.u_lane5.buffer_words;
      6: return dut.u_lane6.buffer_words;
      default: return dut.u_lane7.buffer_words;
    endcase
  endfunction

  // Feed check of every lane. A lane takes its expectation at each sym_start:
  // expect_symbol[n] is the symbol whose words it must get, or -1 for zeros,
  // and expect_entry[n] its parameter entry in the header of slot
  // expect_slot[n], or -1 for none. The feed must be 256 consecutive words
  // from FEED_LEAD cycles after sym_start, with no word before it, and the
  // stand-in's symbol buffer must then hold exactly those words.
  localparam int FEED_LEAD    = 15;
  localparam int BUFFER_CHECK = 300;

  int expect_symbol [8];
  int expect_entry [8];
  int expect_slot [8];
  int feeds_seen = 0;

  // A sym_start may end a feed under way only while cut_allowed is set. The
  // restart case waits RESTART_WAIT cycles after a start before its two CTRL
  // writes, which puts the new start 76 cycles after the old one.
  localparam int RESTART_WAIT = 28;

  bit cut_allowed = 0;
  int feeds_cut = 0;
  int cut_since [8];
  int cut_word [8];

  for (genvar n = 0; n < 8; n++) begin : g_feed_check
    int           since_start = -1;
    int           word = 0;
    int           early = 0;
    bit           stray = 0;
    int           symbol = -1;
    int           entry_index = -1;
    int           slot = 0;
    int           wrong_words = 0;
    int           wrong_params = 0;
    int           first_wrong = 0;
    logic [127:0] first_got;
    logic [127:0] first_want;
    logic         first_pvalid;
    logic [63:0]  first_pdata;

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

      if (since_start >= 0) since_start++;

      if (since_start == FEED_LEAD && early > 0) begin
        fail($sformatf("lane %0d got %0d feed words in the %0d cycles between sym_start and the feed of %s",
                       n, early, FEED_LEAD - 1, symbol_name(symbol)));
      end

      // Feed words
      if (valid) begin
        if (since_start < 0) begin
          if (!stray) fail($sformatf("lane %0d got a feed word before any sym_start", n));
          stray = 1;
        end else if (since_start < FEED_LEAD) begin
          early++;
        end else if (word == 256 || since_start != FEED_LEAD + word) begin
          if (!stray) begin
            fail($sformatf("lane %0d got a feed word %0d cycles after sym_start, outside the 256 of %s",
                           n, since_start, symbol_name(symbol)));
          end
          stray = 1;
        end else begin
          if (feed !== feed_word(n, symbol, word)) begin
            if (wrong_words == 0) begin
              first_wrong = word;
              first_got   = feed;
              first_want  = feed_word(n, symbol, word);
            end
            wrong_words++;
          end
          if (pvalid !== (entry_index >= 0) || (pvalid && pdata !== entry(slot, entry_index))) begin
            if (wrong_params == 0) begin
              first_pvalid = pvalid;
              first_pdata  = pdata;
            end
            wrong_params++;
          end
          word++;
          if (word == 256) begin
            feeds_seen++;
            if (wrong_words > 0) begin
              fail($sformatf("lane %0d feed of %s has %0d wrong words, first word %0d is %h, expected %h",
                             n, symbol_name(symbol), wrong_words, first_wrong, first_got, first_want));
            end
            if (wrong_params > 0) begin
              fail($sformatf("lane %0d parameters of %s are %0d/%h on %0d words, expected entry %0d of slot %0d",
                             n, symbol_name(symbol), first_pvalid, first_pdata, wrong_params, entry_index, slot));
            end
          end
        end
      end else if (!start && since_start == FEED_LEAD + word && word < 256) begin
        if (word == 0) begin
          fail($sformatf("lane %0d feed of %s does not start %0d cycles after sym_start", n, symbol_name(symbol), FEED_LEAD));
        end else begin
          fail($sformatf("lane %0d feed of %s stops after %0d words", n, symbol_name(symbol), word));
        end
      end

      // Symbol buffer of the start, once its feed is written
      if (since_start == BUFFER_CHECK) begin
        int wrong;
        int first;
        wrong = 0;
        first = 0;
        for (int i = 0; i < 256; i++) begin
          if (buffer_word(n, i) !== feed_word(n, symbol, i)) begin
            if (wrong == 0) first = i;
            wrong++;
          end
        end
        if (buffer_words(n) != 256) begin
          fail($sformatf("lane %0d symbol buffer of %s took %0d words", n, symbol_name(symbol), buffer_words(n)));
        end
        if (wrong > 0) begin
          fail($sformatf("lane %0d symbol buffer of %s holds %0d wrong words, first word %0d is %h, expected %h",
                         n, symbol_name(symbol), wrong, first, buffer_word(n, first), feed_word(n, symbol, first)));
        end
      end

      // New start, and the end of a feed it cuts. A word in the sym_start
      // cycle still belongs to the feed before, as in the lane's feed writer.
      if (start) begin
        if (word > 0 && word < 256) begin
          cut_since[n] = since_start;
          cut_word[n]  = word;
          if (cut_allowed) begin
            feeds_cut++;
          end else begin
            fail($sformatf("lane %0d feed of %s cut after %0d words by a sym_start", n, symbol_name(symbol), word));
          end
          if (wrong_words > 0) begin
            fail($sformatf("lane %0d cut feed of %s has %0d wrong words, first word %0d is %h, expected %h",
                           n, symbol_name(symbol), wrong_words, first_wrong, first_got, first_want));
          end
          if (wrong_params > 0) begin
            fail($sformatf("lane %0d parameters of the cut feed of %s are %0d/%h on %0d words, expected entry %0d of slot %0d",
                           n, symbol_name(symbol), first_pvalid, first_pdata, wrong_params, entry_index, slot));
          end
        end
        since_start = 0;
        word        = 0;
        early       = 0;
        stray       = 0;
        symbol      = expect_symbol[n];
        entry_index = expect_entry[n];
        slot        = expect_slot[n];
        wrong_words  = 0;
        wrong_params = 0;
        if (symbol >= 0 && !sent_whole[n][symbol]) begin
          fail($sformatf("lane %0d is due symbol %0d, which the source never sent whole", n, symbol));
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
      expect_slot[n]   = 0;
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

    // Run restarted during a feed. After a core reset symbols 4 and 5 play
    // at starts S0 and S1, and CTRL is then cleared and set again so that the
    // new start S' comes about 76 cycles after S1, near word 64 of symbol 5's
    // feed. Symbol 6 is only on its way at S', so every beam misses S' and
    // drops symbol 6, beam 3 the 40 words it already holds included. Symbols
    // 7 and 8 must then play at the next two starts with the entries of the
    // header sent for the new slot.
    $display("%0t: Run restarted during a feed", $time);
    for (int n = 0; n < 8; n++) begin
      loose[n] = 1;
    end
    core_rst_n <= 1'b0;
    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);

    send_header(0, 56);
    for (int b = 0; b < 8; b++) begin
      send_symbol(b, 4, 198);
    end
    for (int n = 0; n < 8; n++) begin
      if (dac_valid[n]) fail($sformatf("converter %0d still valid long after the core reset", n));
      lane_words[n].delete();
      loose[n]         = 0;
      mute_now[n]      = 0;
      dac_samples[n]   = 0;
      expect_symbol[n] = 4;
      expect_entry[n]  = n;
      expect_slot[n]   = 0;
    end
    mute_value = '0;
    feeds_seen = 0;
    expect_write(16'h0010, 32'h1, 4'hF, 2'b00);

    wait (feeds_seen == 8);
    for (int n = 0; n < 8; n++) begin
      expect_symbol[n] = 5;
      expect_entry[n]  = 8 + n;
    end
    send_header(1, 56);
    for (int b = 0; b < 8; b++) begin
      send_symbol(b, 5, 198);
    end
    for (int w = 0; w < 40; w++) begin
      send_word(1'b0, 3, 1'b0, symbol_word(3, 6, w));
    end

    @(posedge core_clk iff dut.u_lane0.sym_start);
    #1;
    for (int n = 0; n < 8; n++) begin
      expect_symbol[n] = -1;
      expect_entry[n]  = -1;
      expect_slot[n]   = 1;
    end
    cut_allowed = 1;
    fork
      begin
        repeat (RESTART_WAIT) @(posedge core_clk);
        expect_write(16'h0010, 32'h0, 4'hF, 2'b00);
        expect_write(16'h0010, 32'h1, 4'hF, 2'b00);
        @(posedge core_clk iff dut.u_lane0.sym_start);
        #1;
        cut_allowed = 0;
        for (int n = 0; n < 8; n++) begin
          expect_symbol[n] = 7;
          expect_entry[n]  = 8 + n;
        end
      end
      begin
        for (int b = 0; b < 8; b++) begin
          if (b == 3) begin
            for (int w = 40; w < 198; w++) begin
              send_word(1'b0, 3, w == 197, symbol_word(3, 6, w));
            end
          end else begin
            send_symbol(b, 6, 198);
          end
        end
        for (int b = 0; b < 8; b++) begin
          send_symbol(b, 7, 198);
        end
      end
    join
    $display("Restart: sym_start %0d cycles after the one before, at feed word %0d", cut_since[0], cut_word[0]);

    wait (feeds_seen == 24);
    for (int n = 0; n < 8; n++) begin
      expect_symbol[n] = 8;
      expect_entry[n]  = 16 + n;
    end
    for (int b = 0; b < 8; b++) begin
      send_symbol(b, 8, 198);
    end
    wait (feeds_seen == 32);
    repeat (BUFFER_CHECK) @(posedge core_clk);
    expect_read(16'h0014, 32'h0000_00FF, 2'b00);
    expect_read(16'h0018, 32'h0000_0002, 2'b00);
    expect_write(16'h0010, 32'h0, 4'hF, 2'b00);
    if (feeds_cut != 8) fail($sformatf("the restart cut %0d feeds, expected one on every lane", feeds_cut));
    if (cut_since[0] < 60 || cut_since[0] > 250) begin
      fail($sformatf("the restart came %0d cycles after its symbol start, outside 60 to 250", cut_since[0]));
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
