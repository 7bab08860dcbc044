`timescale 1ns/1fs

// Self-checking testbench of umnak_mod
module umnak_tb;

  localparam int PERIOD_CYCLES = 9864;
  localparam int PERIOD_SAMPLES = 1096;
  localparam int TRANSFORM_LIMIT = 5640;
  localparam int START_DELAY = 16;
  localparam int STREAM_DEPTH = 131072;
  localparam int LANE_DEPTH = 65536;

  // The feed and the ten stages make one buffer access per cycle, 256 + 10 x 512
  // in all, so no transform can end sooner.
  localparam int TRANSFORM_FLOOR = 5376;

  // Symbol starts are counted in core cycles from the response to the
  // CTRL.run write rather than polled in POSITION, so the register port stays
  // free for the tests and a held beat is offered at the same point of every
  // period. A start counts as seen this many cycles after its nominal cycle,
  // which covers the bridge latency of the run write.
  localparam int START_MARGIN = 32;

  // Output monitor tolerances, in samples, against an undisturbed lane
  localparam int LAG_LIMIT = 12;
  localparam int SETTLED_LAG = 3;

  // Samples a converter port may still give with the old MUTE setting after
  // the write's BVALID, most and fewest, with the FIFO at its start level (the
  // reference model's MUTE_BOUND and mute_lag_range)
  localparam int MUTE_BOUND = 4;
  localparam int MUTE_FEWEST = 3;
  localparam int FIFO_WORDS = 8;

  // Converter periods that the drift run holds one clock for. The FIFO then
  // stands as many words above its start level, and each adds one old sample
  // to a MUTE switch. A fourth word overflows it at some clock phases.
  localparam int HELD_WORDS = 3;

  // A converter reset holds the read side for two synchronizer and eight
  // stretch cycles. The flush handshake and the write pointer's synchronizer
  // then take at least six more before the start level is seen.
  localparam int RESTART_CYCLES = 16;

  // A converter clock that stops while its lane runs overflows the FIFO. Two
  // samples from before the stop still come out when it runs again, because
  // the read side sees the write side's flush request only through the two
  // synchronizer flops of that clock.
  localparam int STALE_SAMPLES = 2;
  localparam int STOP_PERIODS = 123;
  localparam int STALE_LIMIT = 64;

  // The read side is then busy for four cycles while the flush request and its
  // acknowledge cross both ways, and it sees the refill's second word two or
  // three cycles after the write, so dac_valid stays low for 7 or 8 cycles
  // with the clock's phase against core_clk.
  localparam int FLUSH_MIN = 7;
  localparam int FLUSH_MAX = 8;
  localparam int FLUSH_LIMIT = 64;

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] SCRATCH = 16'h0004;
  localparam logic [15:0] CTRL = 16'h0010;
  localparam logic [15:0] STATUS = 16'h0014;
  localparam logic [15:0] POSITION = 16'h0018;
  localparam logic [15:0] FIFO = 16'h001C;
  localparam logic [15:0] LANES = 16'h0020;
  localparam logic [15:0] MUTE = 16'h0024;
  localparam logic [15:0] BROADCAST = 16'h9000;
  localparam logic [15:0] LSTATUS = 16'h000;
  localparam logic [15:0] XFORM_LAST = 16'h004;
  localparam logic [15:0] XFORM_MAX = 16'h008;
  localparam logic [15:0] TWIDDLE = 16'h400;
  localparam logic [15:0] COEF = 16'h800;

  localparam logic [31:0] ID_VALUE = 32'h554D_0001;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam int STRICT = 0;
  localparam int LOOSE = 1;

  localparam int SLIP_OFF = 0;
  localparam int SLIP_STALE = 1;
  localparam int SLIP_FLUSH = 2;

  // Clocks and resets
  logic core_clk = 0;
  logic axi_clk = 0;
  logic dac_clk [8] = '{default: 0};
  logic core_rst_n;
  logic axi_rst_n;
  logic dac_rst_n [8];
  bit   dac_reset_request [8];

  real     period_ns;
  longint  core_half_fs;
  real     core_half_ns = 0.4521;
  real     core_period_ns;
  real     dac_half_ns [8];
  real     dac_phase_ns [8];
  bit      dac_stop [8];
  bit      clocks_on = 0;

  // Stream
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [2:0]   s_axis_tdest;
  logic         s_axis_tuser;
  logic         s_axis_tlast;

  // Register port
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [15:0] s_axil_awaddr;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [15:0] s_axil_araddr;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  // Converter ports
  logic [31:0] dac_data [8];
  logic        dac_valid [8];

  logic [47:0] scan_out;

  // Run state
  string  test;
  string  case_name;
  string  case_dir;
  int     errors;
  bit     finished;
  bit     watchdog_on;
  real    watchdog_ns;
  logic [31:0] params [8];
  int     periods;
  logic [31:0] twiddle [256];
  logic [63:0] coef [8][128];

  int     core_cycle;
  int     run_cycle;
  bit     run_on;
  int     starts;

  // Output monitors, one per lane
  logic [31:0] expected [8][LANE_DEPTH];
  int     sample_count [8];
  int     sample_index [8];
  int     monitor_mode [8];
  int     reference_lane [8];
  int     tail_budget [8];
  bit     accepting [8];
  bit     settled [8];
  bit     monitor_armed [8];
  int     reset_edges [8];
  bit     restarting [8];
  int     release_edges [8];
  int     mismatches [8];
  int     window_count [8];
  bit     window_on;

  // Clock stop tracking
  int     start_lead [8];
  int     slip_state [8];
  int     stop_index [8];
  int     stale_count [8];
  int     flush_cycles [8];

  // Beam mute: the setting that each port's samples follow, and the switch
  // that the last MUTE write started
  logic [7:0] mute_value = '0;
  logic [7:0] mute_request = '0;
  bit     mute_write_open = 0;
  int     response_cycle = 0;
  bit     mute_now [8] = '{default: 0};
  bit     mute_next [8] = '{default: 0};
  bit     mute_switching [8] = '{default: 0};
  int     mute_from [8] = '{default: 0};
  int     mute_changes [8] = '{default: 0};
  int     mute_boundaries [8] = '{default: 0};
  int     mute_most = 0;
  int     mute_bound [8] = '{default: MUTE_BOUND};
  int     mute_last [8] = '{default: 0};
  int     port_count [8] = '{default: 0};

  // Converter valid pattern
  int     dac_cycle [8] = '{default: 0};
  int     valid_first [8] = '{default: 0};
  int     valid_last [8] = '{default: 0};
  int     valid_cycles [8] = '{default: 0};
  int     valid_gaps [8] = '{default: 0};

  umnak_mod dut (
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .dac_clk0       (dac_clk[0]),
    .dac_clk1       (dac_clk[1]),
    .dac_clk2       (dac_clk[2]),
    .dac_clk3       (dac_clk[3]),
    .dac_clk4       (dac_clk[4]),
    .dac_clk5       (dac_clk[5]),
    .dac_clk6       (dac_clk[6]),
    .dac_clk7       (dac_clk[7]),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .dac_rst_n0     (dac_rst_n[0]),
    .dac_rst_n1     (dac_rst_n[1]),
    .dac_rst_n2     (dac_rst_n[2]),
    .dac_rst_n3     (dac_rst_n[3]),
    .dac_rst_n4     (dac_rst_n[4]),
    .dac_rst_n5     (dac_rst_n[5]),
    .dac_rst_n6     (dac_rst_n[6]),
    .dac_rst_n7     (dac_rst_n[7]),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tlast   (s_axis_tlast),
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
    .dac_data0      (dac_data[0]),
    .dac_data1      (dac_data[1]),
    .dac_data2      (dac_data[2]),
    .dac_data3      (dac_data[3]),
    .dac_data4      (dac_data[4]),
    .dac_data5      (dac_data[5]),
    .dac_data6      (dac_data[6]),
    .dac_data7      (dac_data[7]),
    .dac_valid0     (dac_valid[0]),
    .dac_valid1     (dac_valid[1]),
    .dac_valid2     (dac_valid[2]),
    .dac_valid3     (dac_valid[3]),
    .dac_valid4     (dac_valid[4]),
    .dac_valid5     (dac_valid[5]),
    .dac_valid6     (dac_valid[6]),
    .dac_valid7     (dac_valid[7]),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (48'd0),
    .scan_out       (scan_out)
  );

  axis_source #(.DEPTH(STREAM_DEPTH)) u_source (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .starts (starts),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tdata  (s_axis_tdata),
    .tdest  (s_axis_tdest),
    .tuser  (s_axis_tuser),
    .tlast  (s_axis_tlast)
  );

  axil_master u_axil (
    .clk     (axi_clk),
    .rst_n   (axi_rst_n),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .awaddr  (s_axil_awaddr),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .bresp   (s_axil_bresp),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .araddr  (s_axil_araddr),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp)
  );

  // Core and AXI clocks from one process, so their rising edges coincide
  initial begin : core_and_axi_clock
    longint step;

    core_clk = 0;
    axi_clk = 0;
    step = 0;
    wait (clocks_on);
    forever begin
      #(core_half_ns);
      step++;
      core_clk = step[0];
      axi_clk = step[1] ^ step[0];
    end
  end

  // Converter clocks. A stopped clock finishes its high phase and stays low.
  for (genvar n = 0; n < 8; n++) begin : converter_clock
    initial begin
      dac_clk[n] = 0;
      wait (clocks_on);
      #(dac_phase_ns[n]);
      forever begin
        if (dac_stop[n] && !dac_clk[n])
          wait (!dac_stop[n]);
        #(dac_half_ns[n]);
        dac_clk[n] = ~dac_clk[n];
      end
    end
  end

  always @(negedge core_clk) begin
    core_cycle++;
    if (run_on && core_cycle == start_cycle(starts) + START_MARGIN)
      starts++;
  end

  // Converter resets change on their own falling edge
  for (genvar n = 0; n < 8; n++) begin : converter_reset
    always @(negedge dac_clk[n])
      dac_rst_n[n] = !dac_reset_request[n];
  end

  // Converter port checks
  for (genvar n = 0; n < 8; n++) begin : converter_monitor
    always @(negedge dac_clk[n])
      check_sample(n, dac_valid[n], dac_data[n]);
  end

  for (genvar n = 0; n < 8; n++) begin : valid_pattern
    always @(negedge dac_clk[n])
      record_valid(n, dac_valid[n]);
  end

  // A MUTE write's response starts the switch of every lane whose bit it
  // changes
  always @(posedge s_axil_bvalid)
    if (mute_write_open)
      mute_response();

  // Messages

  task automatic fail(input string text);
    errors++;
    if (!finished && errors <= 60)
      $display("ERROR %0.1f ns: %s", $realtime, text);
  endtask

  function automatic int start_cycle(input int k);
    return run_cycle + START_DELAY + k * PERIOD_CYCLES;
  endfunction

  function automatic logic [15:0] lane_base(input int n);
    return 16'h1000 * 16'(n + 1);
  endfunction

  task automatic wait_cycle(input int cycle);
    while (core_cycle < cycle)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Monitor step

  task automatic check_sample(input int n, input logic valid, input logic [31:0] data);
    int reference;
    int low;
    int high;
    int found;
    logic [31:0] want;
    bit muted;

    if (!monitor_armed[n])
      return;
    if (valid === 1'b1)
      port_count[n]++;

    // A converter reset acts through its synchronizer and stretcher, so the
    // port is judged from the fifth falling edge after it is asserted.
    if (!dac_rst_n[n]) begin
      reset_edges[n]++;
      if (reset_edges[n] < 5)
        return;
    end else begin
      reset_edges[n] = 0;
    end

    // First sample after a converter reset
    if (!dac_rst_n[n]) begin
      restarting[n] = 1;
      release_edges[n] = 0;
    end else if (restarting[n]) begin
      release_edges[n]++;
      if (valid) begin
        restarting[n] = 0;
        $display("lane %0d: first sample %0d converter cycles after dac_rst_n%0d rose", n, release_edges[n], n);
        if (release_edges[n] < RESTART_CYCLES)
          fail($sformatf("lane %0d: first sample %0d converter cycles after dac_rst_n%0d rose, expected %0d or more",
                         n, release_edges[n], n, RESTART_CYCLES));
      end
    end

    if (window_on && valid)
      window_count[n]++;

    if (slip_state[n] != SLIP_OFF) begin
      watch_slip(n, valid, data);
      return;
    end

    if (!valid) begin
      if (data !== 32'd0)
        fail($sformatf("lane %0d: dac_data 0x%08h with dac_valid low", n, data));
      return;
    end

    if (!dac_rst_n[n]) begin
      fail($sformatf("lane %0d: dac_valid high while dac_rst_n%0d is low", n, n));
      return;
    end

    if (!accepting[n]) begin
      if (tail_budget[n] == 0) begin
        fail($sformatf("lane %0d: sample 0x%08h while no run is playing", n, data));
        return;
      end
      tail_budget[n]--;
    end

    if (monitor_mode[n] == STRICT || !accepting[n]) begin
      if (sample_index[n] == 0 && accepting[n])
        start_lead[n] = sample_index[reference_lane[n]];
      if (sample_index[n] >= sample_count[n]) begin
        fail($sformatf("lane %0d: extra sample 0x%08h after all %0d expected", n, data, sample_count[n]));
        return;
      end
      port_value(n, data, expected[n][sample_index[n]], want);
      if (data !== want) begin
        mismatches[n]++;
        if (mismatches[n] <= 5)
          fail($sformatf("lane %0d: sample %0d is 0x%08h, expected 0x%08h",
                         n, sample_index[n], data, want));
        else
          errors++;
      end
      sample_index[n]++;
      return;
    end

    loose_mute(n, data, muted);
    if (muted)
      return;

    // Loose mode: samples may be lost but come in order and never twice. A
    // lane cannot run further ahead of an undisturbed one than its FIFO holds.
    reference = sample_index[reference_lane[n]];
    low = sample_index[n];
    high = reference + LAG_LIMIT;
    if (high > sample_count[n] - 1)
      high = sample_count[n] - 1;
    found = -1;
    for (int k = low; k <= high; k++)
      if (expected[n][k] === data) begin
        found = k;
        break;
      end
    if (found < 0) begin
      mismatches[n]++;
      if (mismatches[n] <= 5) begin
        for (int k = 0; k < sample_count[n]; k++)
          if (expected[n][k] === data) begin
            found = k;
            break;
          end
        fail($sformatf("lane %0d: sample 0x%08h is none of samples %0d to %0d (lane %0d is at %0d); first found at %0d",
                       n, data, low, high, reference_lane[n], reference, found));
      end else begin
        errors++;
      end
      return;
    end
    if (settled[n] && (found - reference > SETTLED_LAG || reference - found > SETTLED_LAG))
      fail($sformatf("lane %0d: sample %0d comes while lane %0d gives %0d, fill not back at its start level",
                     n, found, reference_lane[n], reference));
    sample_index[n] = found + 1;
  endtask

  // After a clock stop: the samples from before it, in order, then dac_valid
  // low through the flush and the refill, then playback from the sample that
  // puts the lane as far behind its reference lane as at the start of the run
  task automatic watch_slip(input int n, input logic valid, input logic [31:0] data);
    int due;
    int found;

    if (!valid && data !== 32'd0)
      fail($sformatf("lane %0d: dac_data 0x%08h with dac_valid low", n, data));

    if (slip_state[n] == SLIP_STALE) begin
      if (!valid) begin
        $display("lane %0d: %0d samples from before the clock stop, samples %0d to %0d", n, stale_count[n],
                  stop_index[n], stop_index[n] + stale_count[n] - 1);
        if (stale_count[n] != STALE_SAMPLES)
          fail($sformatf("lane %0d: %0d samples from before the clock stop came out, expected %0d",
                         n, stale_count[n], STALE_SAMPLES));
        slip_state[n] = SLIP_FLUSH;
        flush_cycles[n] = 1;
        return;
      end
      if (data !== expected[n][sample_index[n]]) begin
        mismatches[n]++;
        if (mismatches[n] <= 5)
          fail($sformatf("lane %0d: sample %0d after the clock stop is 0x%08h, expected sample %0d, 0x%08h",
                         n, stale_count[n], data, sample_index[n], expected[n][sample_index[n]]));
        else
          errors++;
      end
      stale_count[n]++;
      sample_index[n]++;
      if (stale_count[n] == STALE_LIMIT) begin
        fail($sformatf("lane %0d: %0d samples in a row after the clock stop with no flush, expected %0d",
                       n, STALE_LIMIT, STALE_SAMPLES));
        slip_state[n] = SLIP_OFF;
      end
      return;
    end

    if (!valid) begin
      flush_cycles[n]++;
      if (flush_cycles[n] == FLUSH_LIMIT) begin
        fail($sformatf("lane %0d: dac_valid low for %0d converter cycles after the clock stop", n, FLUSH_LIMIT));
        slip_state[n] = SLIP_OFF;
      end
      return;
    end

    due = sample_index[reference_lane[n]] - start_lead[n];
    $display("lane %0d: dac_valid low for %0d converter cycles, samples %0d to %0d skipped, playback again from sample %0d",
             n, flush_cycles[n], sample_index[n], due - 1, due);
    if (flush_cycles[n] < FLUSH_MIN || flush_cycles[n] > FLUSH_MAX)
      fail($sformatf("lane %0d: dac_valid low for %0d converter cycles after the clock stop, expected %0d to %0d",
                     n, flush_cycles[n], FLUSH_MIN, FLUSH_MAX));
    if (data !== expected[n][due]) begin
      found = -1;
      for (int k = sample_index[n]; k < sample_count[n]; k++)
        if (expected[n][k] === data) begin
          found = k;
          break;
        end
      fail($sformatf("lane %0d: playback after the refill starts with sample %0d (0x%08h), expected sample %0d",
                     n, found, data, due));
      if (found >= 0)
        due = found;
    end
    sample_index[n] = due + 1;
    monitor_mode[n] = STRICT;
    slip_state[n] = SLIP_OFF;
  endtask

  // Beam mute

  task automatic mute_response();
    mute_write_open = 0;
    response_cycle = core_cycle;
    for (int n = 0; n < 8; n++)
      if (mute_request[n] != mute_value[n]) begin
        if (mute_switching[n])
          fail($sformatf("lane %0d: MUTE changed again before the last change reached the port", n));
        mute_switching[n] = 1;
        mute_next[n] = mute_request[n];
        // A sample loaded before BVALID and not yet checked counts before it
        mute_from[n] = port_count[n] + ((dac_clk[n] && dac_valid[n]) ? 1 : 0);
        mute_changes[n]++;
      end
    mute_value = mute_request;
  endtask

  task automatic write_mute(input logic [7:0] value);
    mute_request = value;
    mute_write_open = 1;
    u_axil.write(MUTE, {24'hFF_FFFF, value});
    if (mute_write_open) begin
      mute_write_open = 0;
      fail($sformatf("no BVALID seen for the MUTE write of 0x%02h", value));
    end
  endtask

  task automatic mute_boundary(input int n, input int offset);
    mute_now[n] = mute_next[n];
    mute_switching[n] = 0;
    mute_boundaries[n]++;
    mute_last[n] = offset;
    if (offset > mute_most)
      mute_most = offset;
    $display("lane %0d: %0s from sample %0d after BVALID", n, mute_now[n] ? "muted" : "unmuted", offset);
  endtask

  // What the port must give for a model sample under the lane's setting. In a
  // switch, samples follow the old setting up to the boundary, the first that
  // follows only the new one, which is at most mute_bound samples after
  // BVALID. A zero model sample fits either, and leaves the boundary open.
  task automatic port_value(input int n, input logic [31:0] data, input logic [31:0] model,
                            output logic [31:0] want);
    logic [31:0] old_value;
    logic [31:0] new_value;
    int offset;

    old_value = mute_now[n] ? 32'd0 : model;
    want = old_value;
    if (!mute_switching[n])
      return;
    new_value = mute_next[n] ? 32'd0 : model;
    offset = port_count[n] - 1 - mute_from[n];
    if (data === new_value && (data !== old_value || offset >= mute_bound[n])) begin
      mute_boundary(n, offset);
      want = new_value;
    end else if (offset >= mute_bound[n]) begin
      // Counted as a boundary one sample on, so the figures show the miss
      fail($sformatf("lane %0d: sample %0d after BVALID is 0x%08h, the model's is 0x%08h, and MUTE has been %0d since",
                     n, offset, data, model, mute_next[n]));
      mute_boundary(n, offset + 1);
      want = data;
    end
  endtask

  // A lane in loose mode has no known place while muted, so a muted sample
  // only has to be zero. It moves the lane's place on by one, which never
  // passes the true place since samples may be lost but never repeated.
  task automatic loose_mute(input int n, input logic [31:0] data, output bit muted);
    int offset;

    if (mute_switching[n]) begin
      offset = port_count[n] - 1 - mute_from[n];
      if ((data === 32'd0) == mute_next[n]) begin
        mute_boundary(n, offset);
      end else if (offset >= mute_bound[n]) begin
        fail($sformatf("lane %0d: sample %0d after BVALID is 0x%08h, and MUTE has been %0d since",
                       n, offset, data, mute_next[n]));
        mute_boundary(n, offset + 1);
      end
    end
    muted = mute_now[n];
    if (!muted)
      return;
    if (data !== 32'd0)
      fail($sformatf("lane %0d: sample 0x%08h while muted", n, data));
    sample_index[n]++;
  endtask

  task automatic record_valid(input int n, input logic valid);
    dac_cycle[n]++;
    if (valid !== 1'b1)
      return;
    if (valid_cycles[n] == 0)
      valid_first[n] = dac_cycle[n];
    else if (dac_cycle[n] != valid_last[n] + 1)
      valid_gaps[n]++;
    valid_last[n] = dac_cycle[n];
    valid_cycles[n]++;
  endtask

  task automatic valid_restart();
    for (int n = 0; n < 8; n++) begin
      valid_first[n] = 0;
      valid_last[n] = 0;
      valid_cycles[n] = 0;
      valid_gaps[n] = 0;
    end
  endtask

  // Every lane's dac_valid against a lane that was never muted. The converter
  // clocks lie less than a cycle apart, so a run starts within one cycle.
  task automatic check_valid_pattern(input int reference);
    for (int n = 0; n < 8; n++) begin
      $display("lane %0d: dac_valid high in %0d converter cycles from cycle %0d, %0d gaps, %0d MUTE changes",
               n, valid_cycles[n], valid_first[n], valid_gaps[n], mute_changes[n]);
      if (valid_cycles[n] != valid_cycles[reference] || valid_gaps[n] != valid_gaps[reference]
          || valid_first[n] < valid_first[reference] - 1 || valid_first[n] > valid_first[reference] + 1)
        fail($sformatf("lane %0d: dac_valid high in %0d cycles from %0d with %0d gaps, lane %0d in %0d from %0d with %0d",
                       n, valid_cycles[n], valid_first[n], valid_gaps[n], reference,
                       valid_cycles[reference], valid_first[reference], valid_gaps[reference]));
    end
  endtask

  task automatic check_mute_changes(input int n);
    if (mute_switching[n])
      fail($sformatf("lane %0d: the last MUTE change never reached the port", n));
    if (mute_boundaries[n] != mute_changes[n])
      fail($sformatf("lane %0d: %0d boundaries for %0d MUTE changes", n, mute_boundaries[n], mute_changes[n]));
  endtask

  task automatic monitors_restart();
    for (int n = 0; n < 8; n++) begin
      sample_index[n] = 0;
      tail_budget[n] = 0;
      accepting[n] = 1;
    end
  endtask

  // Case files

  task automatic open_check(input string path, output bit ok);
    int fd;

    fd = $fopen(path, "r");
    ok = (fd != 0);
    if (ok)
      $fclose(fd);
    else
      fail($sformatf("cannot open %s", path));
  endtask

  // Line counts are checked through a top bit that $readmemh clears on
  // every line it fills.
  logic [32:0] file_words [LANE_DEPTH + 1];
  logic [64:0] file_long_words [129];

  task automatic load_words32(input string path, input int lines, output bit ok);
    open_check(path, ok);
    if (!ok)
      return;
    for (int i = 0; i <= lines; i++)
      file_words[i] = {1'b1, 32'd0};
    $readmemh(path, file_words);
    for (int i = 0; i < lines; i++)
      if (file_words[i][32]) begin
        fail($sformatf("%s has %0d lines, expected %0d", path, i, lines));
        ok = 0;
        return;
      end
    if (!file_words[lines][32]) begin
      fail($sformatf("%s has more than %0d lines", path, lines));
      ok = 0;
    end
  endtask

  task automatic load_words64(input string path, input int lines, output bit ok);
    open_check(path, ok);
    if (!ok)
      return;
    for (int i = 0; i <= lines; i++)
      file_long_words[i] = {1'b1, 64'd0};
    $readmemh(path, file_long_words);
    for (int i = 0; i < lines; i++)
      if (file_long_words[i][64]) begin
        fail($sformatf("%s has %0d lines, expected %0d", path, i, lines));
        ok = 0;
        return;
      end
    if (!file_long_words[lines][64]) begin
      fail($sformatf("%s has more than %0d lines", path, lines));
      ok = 0;
    end
  endtask

  task automatic load_case(output bit ok);
    case_dir = {"tests/cases/", case_name};
    load_words32({case_dir, "/params.hex"}, 8, ok);
    if (!ok)
      return;
    foreach (params[i])
      params[i] = file_words[i][31:0];
    periods = int'(params[0]);
    if (periods < 1 || periods * PERIOD_SAMPLES >= LANE_DEPTH) begin
      fail($sformatf("%s: %0d periods is out of range", case_dir, periods));
      ok = 0;
      return;
    end

    u_source.load({case_dir, "/stream.hex"}, int'(params[1]));
    if (u_source.count != int'(params[1])) begin
      ok = 0;
      return;
    end

    load_words32({case_dir, "/twiddle.hex"}, 256, ok);
    if (!ok)
      return;
    foreach (twiddle[i])
      twiddle[i] = file_words[i][31:0];

    for (int n = 0; n < 8; n++) begin
      load_words64($sformatf("%s/coef%0d.hex", case_dir, n), 128, ok);
      if (!ok)
        return;
      for (int w = 0; w < 128; w++)
        coef[n][w] = file_long_words[w][63:0];

      load_words32($sformatf("%s/lane%0d.hex", case_dir, n), periods * PERIOD_SAMPLES, ok);
      if (!ok)
        return;
      for (int i = 0; i < periods * PERIOD_SAMPLES; i++)
        expected[n][i] = file_words[i][31:0];
      sample_count[n] = periods * PERIOD_SAMPLES;
    end

    $display("case %s: %0d periods, %0d beats, %0d before run, TAPS %0d",
             case_name, periods, params[1], params[2], params[6]);
  endtask

  // Resets

  task automatic power_on();
    // From a random start the design's own assertions can fire before reset
    // has acted, so they are switched off until every reset has been low for
    // a while.
    $assertoff;
    core_rst_n = 0;
    axi_rst_n = 0;
    foreach (dac_rst_n[n]) begin
      dac_rst_n[n] = 0;
      dac_reset_request[n] = 1;
    end
    clocks_on = 1;

    // Six converter periods low, so every domain sees its reset act
    wait_cycles(6 * 9);
    $asserton;
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1;
      end
      begin
        @(negedge axi_clk);
        #(core_half_ns);
        axi_rst_n = 1;
      end
    join_none
    foreach (dac_reset_request[n])
      dac_reset_request[n] = 0;
    wait_cycles(20);
    foreach (monitor_armed[n])
      monitor_armed[n] = 1;

    // Wait out the stretched resets before the first access
    wait_cycles(64);
  endtask

  // Tables

  // Some writes offer their address and data apart, as AXI allows
  task automatic table_write(input logic [15:0] address, input logic [31:0] data, input int k);
    if (k % 16 == 5)
      u_axil.write_split(address, data, 2);
    else if (k % 16 == 13)
      u_axil.write_split(address, data, -2);
    else
      u_axil.write(address, data);
  endtask

  task automatic load_tables();
    for (int k = 0; k < 256; k++)
      table_write(BROADCAST + TWIDDLE + 16'(4 * k), twiddle[k], k);
    for (int n = 0; n < 8; n++)
      for (int w = 0; w < 128; w++) begin
        table_write(lane_base(n) + COEF + 16'(8 * w), coef[n][w][31:0], w + n);
        table_write(lane_base(n) + COEF + 16'(8 * w + 4), coef[n][w][63:32], w + n + 3);
      end
  endtask

  // Run control

  task automatic start_run(input bit restart_source = 1);
    int deadline;

    monitors_restart();
    if (restart_source)
      u_source.restart();
    deadline = core_cycle + 200000;
    while (u_source.accepted < int'(params[2]) && core_cycle < deadline)
      @(negedge core_clk);
    if (u_source.accepted < int'(params[2]))
      fail($sformatf("only %0d of %0d beats taken before the run", u_source.accepted, params[2]));
    u_axil.write(CTRL, 32'd1);
    @(negedge core_clk);
    starts = 0;
    run_cycle = core_cycle;
    run_on = 1;
  endtask

  task automatic stop_run();
    wait_cycle(start_cycle(periods - 1) + 100);
    u_axil.write(CTRL, 32'd0);
    run_on = 0;
    if (core_cycle > start_cycle(periods) - 200)
      fail("CTRL.run was cleared too late to end the run on time");
    u_axil.check(POSITION, 32'd0, 32'hFFFF_FFFF, "POSITION after the run");
  endtask

  // Let the last period play out and check that nothing follows it
  task automatic drain();
    int deadline;
    bit done;

    deadline = start_cycle(periods) + 2 * PERIOD_CYCLES;
    done = 0;
    while (!done && core_cycle < deadline) begin
      wait_cycles(100);
      done = 1;
      foreach (sample_index[n])
        if (sample_index[n] < sample_count[n])
          done = 0;
    end
    wait_cycles(100 * 9);
    foreach (sample_index[n])
      if (sample_index[n] != sample_count[n])
        fail($sformatf("lane %0d: %0d of %0d samples came out", n, sample_index[n], sample_count[n]));
    foreach (accepting[n])
      accepting[n] = 0;
  endtask

  // POSITION just after each symbol start and just before the next one. A
  // read that ends too close to a start is not judged.
  task automatic check_position(input int k);
    logic [31:0] value;
    logic [31:0] expect_value;

    expect_value = (32'(k / 14) << 16) | 32'(k % 14);
    u_axil.read(POSITION, value);
    if (run_on && core_cycle < start_cycle(k + 1) - 64 && (value & 32'hFFFF_000F) !== expect_value)
      fail($sformatf("POSITION in period %0d reads 0x%08h, expected 0x%08h", k, value, expect_value));
  endtask

  task automatic watch_position();
    for (int k = 0; k < periods; k++) begin
      wait_cycle(start_cycle(k) + START_MARGIN + 8);
      if (!run_on)
        return;
      check_position(k);
      if (k == periods - 1)
        return;
      wait_cycle(start_cycle(k + 1) - 200);
      if (!run_on)
        return;
      check_position(k);
    end
  endtask

  // Registers at the end of a run

  task automatic check_flags(input logic [31:0] fifo_mask = 32'hFFFF_FFFF);
    logic [31:0] lanes;

    // Every FIFO runs empty once its lane stops after the last period, so its
    // underflow flag is set at the end of every run.
    u_axil.check(STATUS, params[3], 32'hFFFF_FFFF, "STATUS");
    u_axil.check(LANES, params[4], 32'hFFFF_FFFF, "LANES");
    u_axil.check(FIFO, params[5] | 32'h0000_FF00, fifo_mask, "FIFO");

    lanes = params[4];
    for (int n = 0; n < 8; n++)
      u_axil.check(lane_base(n) + LSTATUS, {30'd0, lanes[8 + n], lanes[n]}, 32'h3,
                   $sformatf("lane %0d LSTATUS", n));
  endtask

  task automatic check_transform(output int largest);
    logic [31:0] last;
    logic [31:0] most;

    largest = 0;
    for (int n = 0; n < 8; n++) begin
      u_axil.read(lane_base(n) + XFORM_MAX, most);
      u_axil.read(lane_base(n) + XFORM_LAST, last);
      if (most < TRANSFORM_FLOOR || most > TRANSFORM_LIMIT)
        fail($sformatf("lane %0d: XFORM_MAX is %0d, expected %0d to %0d", n, most, TRANSFORM_FLOOR, TRANSFORM_LIMIT));
      if (last < TRANSFORM_FLOOR || last > most)
        fail($sformatf("lane %0d: XFORM_LAST is %0d with XFORM_MAX %0d", n, last, most));
      if (int'(most) > largest)
        largest = int'(most);
    end
    $display("largest XFORM_MAX %0d cycles", largest);
  endtask

  task automatic clear_flags();
    u_axil.write(STATUS, 32'hFFFF_FFFF);
    u_axil.write(FIFO, 32'hFFFF_FFFF);
    for (int n = 0; n < 8; n++) begin
      u_axil.write(lane_base(n) + LSTATUS, 32'h3);
      u_axil.write(lane_base(n) + XFORM_MAX, 32'd0);
    end
    u_axil.check(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after clearing");
    u_axil.check(FIFO, 32'd0, 32'hFFFF_FFFF, "FIFO after clearing");
    u_axil.check(LANES, 32'd0, 32'hFFFF_FFFF, "LANES after clearing");
    for (int n = 0; n < 8; n++)
      u_axil.check(lane_base(n) + XFORM_MAX, 32'd0, 32'hFFFF_FFFF, $sformatf("lane %0d XFORM_MAX after clearing", n));
  endtask

  // Plain run of a case. The model takes every beat by the end of the run.
  task automatic play_case(input logic [31:0] fifo_mask = 32'hFFFF_FFFF);
    int largest;

    load_tables();
    start_run();
    fork
      watch_position();
    join_none
    stop_run();
    drain();
    if (u_source.accepted != u_source.count)
      fail($sformatf("%0d of %0d beats taken by the end of the run", u_source.accepted, u_source.count));
    check_flags(fifo_mask);
    check_transform(largest);
    clear_flags();
  endtask

  // Tests

  // Beams 0, 2, 3, 6 and 7 are muted and unmuted while the run plays, and
  // beams 1, 4 and 5 never are
  task automatic mute_workload(output bit done);
    logic [8:0] phases;

    done = 0;
    wait_cycle(start_cycle(2) + 300);
    write_mute(8'h01);
    u_axil.check(MUTE, 32'h01, 32'hFFFF_FFFF, "MUTE");
    wait_cycle(start_cycle(2) + 3000);
    write_mute(8'h81);
    wait_cycle(start_cycle(2) + 6000);
    write_mute(8'h81);
    wait_cycle(start_cycle(3) + 1000);
    write_mute(8'h88);
    u_axil.check(MUTE, 32'h88, 32'hFFFF_FFFF, "MUTE");
    wait_cycle(start_cycle(3) + 4000);
    write_mute(8'h00);

    // Beam 6 switches 18 times. 211 cycles apart, the responses meet every
    // phase of the 9-cycle sample grid, so a word written in the cycle of a
    // switch is seen whole.
    phases = '0;
    for (int k = 0; k < 18; k++) begin
      wait_cycle(start_cycle(4) + 400 + 211 * k);
      write_mute(mute_value ^ 8'h40);
      phases[(response_cycle - run_cycle) % 9] = 1'b1;
    end
    if (phases != 9'h1FF)
      fail($sformatf("the MUTE responses met the sample grid at phases 0x%03h only", phases));

    wait_cycle(start_cycle(5) + 2000);
    write_mute(8'hCD);
    u_axil.check(STATUS, params[3], 32'hFFFF_FFFF, "STATUS with five beams muted");
    u_axil.check(FIFO, params[5], 32'hFFFF_FFFF, "FIFO with five beams muted");
    wait_cycle(start_cycle(6) + 2000);
    write_mute(8'h00);

    // Beam 2 stays muted to the end of the run
    wait_cycle(start_cycle(periods - 2) + 3000);
    write_mute(8'h04);
    done = 1;
  endtask

  task automatic test_workload();
    int largest;
    int window_start;
    int window_periods;
    real cycles;
    real most;
    bit mute_done;

    load_tables();
    valid_restart();
    start_run();
    fork
      watch_position();
      mute_workload(mute_done);
    join_none

    // Whole periods from symbol start 1 to the last one
    window_periods = periods - 2;
    window_start = start_cycle(1) + 500;
    wait_cycle(window_start);
    window_on = 1;
    wait_cycle(window_start + window_periods * PERIOD_CYCLES);
    window_on = 0;

    stop_run();
    drain();
    check_flags();
    check_transform(largest);
    clear_flags();

    if (!mute_done)
      fail("the MUTE changes did not finish within the run");
    check_valid_pattern(1);
    for (int n = 0; n < 8; n++)
      check_mute_changes(n);
    $display("MUTE boundaries at most %0d samples after BVALID", mute_most);
    write_mute(8'h00);

    most = 0.0;
    for (int n = 0; n < 8; n++) begin
      cycles = (window_count[n] == 0) ? 1.0e9 : real'(window_periods * PERIOD_CYCLES) / real'(window_count[n]);
      $display("lane %0d: %0d samples in %0d cycles", n, window_count[n], window_periods * PERIOD_CYCLES);
      if (cycles > most)
        most = cycles;
    end
    if (most != 9.0)
      fail($sformatf("a lane gives a sample every %0g core cycles, expected 9", most));
    $display("FIGURE sample_cycles %0g", most);
    $display("FIGURE transform_cycles %0d", largest);
  endtask

  // The lane's converter clock is held for HELD_WORDS whole periods, so it
  // comes back in its old phase with as many words piled up in its FIFO,
  // which stay there to the end of the run. The lane then switches 18 times,
  // 211 cycles apart, so the responses meet every phase of the sample grid.
  task automatic mute_above_start(input int lane, output bit done);
    int reference;
    int lead;
    int above;
    int fewest;
    int most;
    int deadline;
    logic [8:0] phases;

    done = 0;
    reference = reference_lane[lane];
    wait (run_on);
    wait_cycle(start_cycle(3) + 200);
    @(posedge dac_clk[lane]);
    lead = sample_index[reference] - sample_index[lane];

    @(negedge dac_clk[lane]);
    dac_stop[lane] = 1;
    @(negedge dac_clk[lane]);
    #(real'(HELD_WORDS) * 2.0 * dac_half_ns[lane]);
    dac_stop[lane] = 0;
    $display("%0.1f ns: dac_clk%0d held for %0d converter periods", $realtime, lane, HELD_WORDS);

    // Words above the start level, from the lane's lag behind its reference
    wait_cycles(200);
    @(posedge dac_clk[lane]);
    above = sample_index[reference] - sample_index[lane] - lead;
    $display("lane %0d: FIFO %0d words above its start level, holding %0d or %0d words",
             lane, above, MUTE_FEWEST + above, MUTE_BOUND + above);
    if (above != HELD_WORDS)
      fail($sformatf("lane %0d: FIFO %0d words above its start level after %0d held converter periods",
                     lane, above, HELD_WORDS));
    mute_bound[lane] = (MUTE_BOUND + above > FIFO_WORDS) ? FIFO_WORDS : MUTE_BOUND + above;

    fewest = FIFO_WORDS;
    most = 0;
    phases = '0;
    for (int k = 0; k < 18; k++) begin
      wait_cycle(start_cycle(4) + 500 + 211 * k);
      write_mute(mute_value ^ (8'h01 << lane));
      phases[(response_cycle - run_cycle) % 9] = 1'b1;
      deadline = core_cycle + 1000;
      while (mute_switching[lane] && core_cycle < deadline)
        @(negedge core_clk);
      if (mute_switching[lane]) begin
        fail($sformatf("lane %0d: no MUTE boundary 1000 cycles after BVALID", lane));
        continue;
      end
      if (mute_last[lane] < fewest)
        fewest = mute_last[lane];
      if (mute_last[lane] > most)
        most = mute_last[lane];
      if (mute_last[lane] < MUTE_FEWEST + above || mute_last[lane] > mute_bound[lane])
        fail($sformatf("lane %0d: MUTE boundary %0d samples after BVALID with the FIFO %0d words above its start level, expected %0d to %0d",
                       lane, mute_last[lane], above, MUTE_FEWEST + above, mute_bound[lane]));
    end
    if (phases != 9'h1FF)
      fail($sformatf("the MUTE responses met the sample grid at phases 0x%03h only", phases));
    $display("lane %0d: MUTE boundaries %0d to %0d samples after BVALID with the FIFO %0d words above its start level, bound %0d",
             lane, fewest, most, above, mute_bound[lane]);
    done = 1;
  endtask

  task automatic test_drift();
    int lane;
    bit mute_done;

    lane = 4;
    valid_restart();
    fork
      mute_above_start(lane, mute_done);
    join_none
    play_case();

    if (!mute_done)
      fail("the MUTE changes above the start level did not finish within the run");
    check_mute_changes(lane);
    check_valid_pattern(reference_lane[lane]);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] read_data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [63:0] word_a;
    logic [63:0] word_b;
    logic [15:0] unmapped [12];
    int largest;

    unmapped = '{16'h0008, 16'h000C, 16'h0028, 16'h00FC, 16'h0100, 16'h0FFC,
                 16'h100C, 16'h13FC, 16'h1C00, 16'h8FFC, 16'hA000, 16'hFFFC};

    // Identity and scratch
    u_axil.check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    u_axil.check(SCRATCH, 32'd0, 32'hFFFF_FFFF, "SCRATCH after reset");
    for (int i = 0; i < 32; i++) begin
      u_axil.write(SCRATCH, 32'h1 << i);
      u_axil.check(SCRATCH, 32'h1 << i, 32'hFFFF_FFFF, "SCRATCH");
    end
    u_axil.write(SCRATCH, 32'hA5A5_5A5A);
    u_axil.check(SCRATCH, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "SCRATCH");
    u_axil.write(SCRATCH, 32'h5A5A_A5A5);
    u_axil.check(SCRATCH, 32'h5A5A_A5A5, 32'hFFFF_FFFF, "SCRATCH");
    u_axil.write(ID, 32'h0);
    u_axil.check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");

    // Address and data apart
    u_axil.write_split(SCRATCH, 32'h0010_0000, 3);
    u_axil.check(SCRATCH, 32'h0010_0000, 32'hFFFF_FFFF, "SCRATCH after a write with data first");
    u_axil.write_split(SCRATCH, 32'h0000_0000, 1);
    u_axil.check(SCRATCH, 32'h0000_0000, 32'hFFFF_FFFF, "SCRATCH after a write with data first");
    u_axil.write_split(SCRATCH, 32'hFFEF_FFFF, -3);
    u_axil.check(SCRATCH, 32'hFFEF_FFFF, 32'hFFFF_FFFF, "SCRATCH after a write with address first");
    u_axil.write_split(lane_base(1) + TWIDDLE + 16'h08, 32'h0000_0000, 4);
    u_axil.check(lane_base(1) + TWIDDLE + 16'h08, 32'h0000_0000, 32'hFFFF_FFFF, "TWIDDLE after a write with data first");
    u_axil.write_split(lane_base(1) + TWIDDLE + 16'h08, 32'hFFFF_FFFF, -4);
    u_axil.check(lane_base(1) + TWIDDLE + 16'h08, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "TWIDDLE after a write with address first");
    u_axil.write_split(SCRATCH, 32'h1234_5678, 2, OKAY);

    // Partial strobes end with SLVERR and change nothing
    for (int strobe = 0; strobe < 15; strobe++)
      u_axil.write(SCRATCH, 32'hFFFF_FFFF, 4'(strobe), SLVERR);
    u_axil.check(SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF, "SCRATCH after partial writes");
    u_axil.write(CTRL, 32'h1, 4'h1, SLVERR);
    u_axil.write(CTRL, 32'h1, 4'hE, SLVERR);
    u_axil.check(CTRL, 32'd0, 32'h1, "CTRL after partial writes");
    u_axil.write(lane_base(4) + TWIDDLE + 16'h20, 32'h1111_2222);
    u_axil.write(lane_base(4) + TWIDDLE + 16'h20, 32'h3333_4444, 4'h7, SLVERR);
    u_axil.check(lane_base(4) + TWIDDLE + 16'h20, 32'h1111_2222, 32'hFFFF_FFFF, "TWIDDLE after a partial write");

    // Unmapped addresses read zero and ignore writes
    foreach (unmapped[i]) begin
      u_axil.write(unmapped[i], 32'hDEAD_BEEF);
      u_axil.check(unmapped[i], 32'd0, 32'hFFFF_FFFF, "unmapped address");
    end
    u_axil.check(SCRATCH, 32'h1234_5678, 32'hFFFF_FFFF, "SCRATCH after unmapped writes");
    u_axil.check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID after unmapped writes");

    // The broadcast window takes no reads
    u_axil.read(BROADCAST, value, SLVERR);
    u_axil.read(BROADCAST + TWIDDLE + 16'h10, value, SLVERR);
    u_axil.read(BROADCAST + COEF + 16'h8, value, SLVERR);
    u_axil.read(16'h9FFC, value, SLVERR);

    // Write and read offered in the same cycle: the write goes first
    u_axil.write_and_read(SCRATCH, 32'hCAFE_F00D, SCRATCH, read_data, write_resp, read_resp);
    if (write_resp !== OKAY || read_resp !== OKAY || read_data !== 32'hCAFE_F00D)
      fail($sformatf("write and read together: responses %0d and %0d, read 0x%08h, expected 0x%08h",
                     write_resp, read_resp, read_data, 32'hCAFE_F00D));
    u_axil.write_and_read(lane_base(2) + TWIDDLE + 16'h44, 32'h0BAD_CAFE, lane_base(2) + TWIDDLE + 16'h44,
                          read_data, write_resp, read_resp);
    if (write_resp !== OKAY || read_resp !== OKAY || read_data !== 32'h0BAD_CAFE)
      fail($sformatf("lane write and read together: responses %0d and %0d, read 0x%08h, expected 0x%08h",
                     write_resp, read_resp, read_data, 32'h0BAD_CAFE));

    // Twiddles per lane and through the broadcast window
    for (int n = 0; n < 8; n++)
      u_axil.write(lane_base(n) + TWIDDLE + 16'(4 * (7 * n + 3)), 32'h0101_0101 * 32'(n + 1) ^ 32'h8000_0000);
    for (int n = 0; n < 8; n++)
      u_axil.check(lane_base(n) + TWIDDLE + 16'(4 * (7 * n + 3)), 32'h0101_0101 * 32'(n + 1) ^ 32'h8000_0000,
                   32'hFFFF_FFFF, $sformatf("lane %0d TWIDDLE", n));
    u_axil.write(BROADCAST + TWIDDLE + 16'h3FC, 32'h7654_3210);
    for (int n = 0; n < 8; n++)
      u_axil.check(lane_base(n) + TWIDDLE + 16'h3FC, 32'h7654_3210, 32'hFFFF_FFFF,
                   $sformatf("lane %0d TWIDDLE after a broadcast", n));

    // A low COEF half waits in the lane for the next high half, of any word
    word_a = 64'h0123_4567_89AB_CDEF;
    word_b = 64'hFEDC_BA98_7654_3210;
    u_axil.write(lane_base(3) + COEF + 16'(8 * 10), word_a[31:0]);
    u_axil.write(lane_base(3) + COEF + 16'(8 * 10 + 4), word_a[63:32]);
    u_axil.write(lane_base(3) + COEF + 16'(8 * 20), word_b[31:0]);
    u_axil.write(lane_base(3) + COEF + 16'(8 * 20 + 4), word_b[63:32]);
    u_axil.write(lane_base(3) + COEF + 16'(8 * 10), 32'h5555_AAAA);
    u_axil.check(lane_base(3) + COEF + 16'(8 * 10), word_a[31:0], 32'hFFFF_FFFF, "COEF low half while held");
    u_axil.write(lane_base(3) + COEF + 16'(8 * 20 + 4), 32'h3C3C_C3C3);
    u_axil.check(lane_base(3) + COEF + 16'(8 * 10), word_a[31:0], 32'hFFFF_FFFF, "COEF word 10 low half");
    u_axil.check(lane_base(3) + COEF + 16'(8 * 10 + 4), word_a[63:32], 32'hFFFF_FFFF, "COEF word 10 high half");
    u_axil.check(lane_base(3) + COEF + 16'(8 * 20), 32'h5555_AAAA, 32'hFFFF_FFFF, "COEF word 20 low half");
    u_axil.check(lane_base(3) + COEF + 16'(8 * 20 + 4), 32'h3C3C_C3C3, 32'hFFFF_FFFF, "COEF word 20 high half");

    // A run with no stream: every beam underruns, slot 0 has no header, and
    // every lane plays zeros
    periods = 2;
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < periods * PERIOD_SAMPLES; i++)
        expected[n][i] = 32'd0;
      sample_count[n] = periods * PERIOD_SAMPLES;
    end
    u_axil.check(POSITION, 32'd0, 32'hFFFF_FFFF, "POSITION before the run");
    u_axil.write(CTRL, 32'd1);
    @(negedge core_clk);
    starts = 0;
    run_cycle = core_cycle;
    run_on = 1;
    monitors_restart();
    u_axil.check(CTRL, 32'd1, 32'h1, "CTRL");
    watch_position();
    u_axil.check(STATUS, 32'h0001_00FF, 32'hFFFF_FFFF, "STATUS while running");
    u_axil.write(CTRL, 32'd0);
    run_on = 0;
    u_axil.check(CTRL, 32'd0, 32'h1, "CTRL");
    u_axil.check(POSITION, 32'd0, 32'hFFFF_FFFF, "POSITION after the run");
    drain();

    u_axil.check(FIFO, 32'h0000_FF00, 32'hFFFF_FFFF, "FIFO at the end");
    u_axil.check(LANES, 32'd0, 32'hFFFF_FFFF, "LANES with no anchored pointer");
    check_transform(largest);

    // Write one to clear
    u_axil.write(STATUS, 32'h0000_0001);
    u_axil.check(STATUS, 32'h0001_00FE, 32'hFFFF_FFFF, "STATUS after clearing bit 0");
    u_axil.write(STATUS, 32'h0001_0000);
    u_axil.check(STATUS, 32'h0000_00FE, 32'hFFFF_FFFF, "STATUS after clearing bit 16");
    u_axil.write(STATUS, 32'h0000_0000);
    u_axil.write(STATUS, 32'h0002_FF00);
    u_axil.check(STATUS, 32'h0000_00FE, 32'hFFFF_FFFF, "STATUS after clearing bits not set");
    u_axil.write(STATUS, 32'h0000_0080);
    u_axil.check(STATUS, 32'h0000_007E, 32'hFFFF_FFFF, "STATUS after clearing bit 7");
    u_axil.write(FIFO, 32'h0000_0100);
    u_axil.check(FIFO, 32'h0000_FE00, 32'hFFFF_FFFF, "FIFO after clearing bit 8");
    u_axil.write(FIFO, 32'h0000_00FF);
    u_axil.check(FIFO, 32'h0000_FE00, 32'hFFFF_FFFF, "FIFO after clearing bits not set");
    u_axil.write(lane_base(6) + XFORM_MAX, 32'hFFFF_FFFF);
    u_axil.check(lane_base(6) + XFORM_MAX, 32'd0, 32'hFFFF_FFFF, "lane 6 XFORM_MAX after a write");
    u_axil.read(lane_base(5) + XFORM_MAX, value);
    if (value == 0)
      fail("lane 5 XFORM_MAX cleared by a write to lane 6");
    u_axil.write(STATUS, 32'hFFFF_FFFF);
    u_axil.write(FIFO, 32'hFFFF_FFFF);
    u_axil.check(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after clearing");
    u_axil.check(FIFO, 32'd0, 32'hFFFF_FFFF, "FIFO after clearing");
    u_axil.check(SCRATCH, 32'hCAFE_F00D, 32'hFFFF_FFFF, "SCRATCH at the end");

    mute_registers();
  endtask

  task automatic mute_registers();
    logic [31:0] value;
    logic [1:0]  resp;
    bit          aborted;
    int          first_taken;

    // Read back, bits 31:8 read zero
    u_axil.check(MUTE, 32'd0, 32'hFFFF_FFFF, "MUTE after reset");
    for (int i = 0; i < 8; i++) begin
      u_axil.write(MUTE, 32'hFFFF_FF00 | (32'h1 << i));
      u_axil.check(MUTE, 32'h1 << i, 32'hFFFF_FFFF, "MUTE");
    end
    u_axil.write(MUTE, 32'h0000_005A);
    u_axil.check(MUTE, 32'h5A, 32'hFFFF_FFFF, "MUTE");
    u_axil.write(MUTE, 32'hFF, 4'h7, SLVERR);
    u_axil.write(MUTE, 32'h00, 4'h1, SLVERR);
    u_axil.check(MUTE, 32'h5A, 32'hFFFF_FFFF, "MUTE after partial writes");
    u_axil.check(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL beside MUTE");
    u_axil.check(LANES, 32'd0, 32'hFFFF_FFFF, "LANES beside MUTE");

    // Offset 0x024 of the broadcast window is a lane offset, not MUTE
    u_axil.write(BROADCAST + 16'h024, 32'hFF);
    u_axil.read(BROADCAST + 16'h024, value, SLVERR);
    u_axil.check(lane_base(3) + 16'h024, 32'd0, 32'hFFFF_FFFF, "lane 3 offset 0x024");
    u_axil.check(MUTE, 32'h5A, 32'hFFFF_FFFF, "MUTE after a broadcast write");

    // A core reset alone clears MUTE, and refuses MUTE accesses while it lasts
    u_axil.write(MUTE, 32'hC3);
    @(negedge core_clk);
    core_rst_n = 0;
    wait_cycles(4);
    u_axil.read(MUTE, value, SLVERR);
    if (value !== 32'd0)
      fail($sformatf("MUTE read during the core reset returned 0x%08h", value));
    u_axil.write(MUTE, 32'h3C, 4'hF, SLVERR);
    @(negedge core_clk);
    core_rst_n = 1;
    wait_cycles(40);
    u_axil.check(MUTE, 32'd0, 32'hFFFF_FFFF, "MUTE after a core reset");
    u_axil.check(SCRATCH, 32'hCAFE_F00D, 32'hFFFF_FFFF, "SCRATCH after a core reset");

    // An AXI reset alone keeps it
    u_axil.write(MUTE, 32'h96);
    u_axil.to_drive_point();
    axi_rst_n = 0;
    wait_cycles(8);
    axi_release();
    u_axil.check(MUTE, 32'h96, 32'hFFFF_FFFF, "MUTE after an AXI reset");
    u_axil.check(SCRATCH, 32'd0, 32'hFFFF_FFFF, "SCRATCH after an AXI reset");

    // Writes offered from 0 to 23 core cycles after core_rst_n rises: those
    // that the bridge still sees in reset end with SLVERR and no effect, and
    // from the first cycle after it every write is taken
    first_taken = -1;
    for (int delay = 0; delay < 24; delay++) begin
      @(negedge core_clk);
      core_rst_n = 0;
      wait_cycles(4);
      @(negedge core_clk);
      core_rst_n = 1;
      wait_cycles(delay);
      u_axil.lock();
      u_axil.write_raw(MUTE, 32'(delay + 1), 4'hF, resp, aborted);
      u_axil.unlock();
      wait_cycles(24);
      u_axil.read(MUTE, value);
      if (aborted || (resp !== OKAY && resp !== SLVERR)) begin
        fail($sformatf("MUTE write %0d cycles after the core reset: response %0d", delay, resp));
      end else if (resp === OKAY) begin
        if (first_taken < 0)
          first_taken = delay;
        if (value !== 32'(delay + 1))
          fail($sformatf("MUTE reads 0x%08h after a write taken %0d cycles after the core reset", value, delay));
      end else begin
        if (first_taken >= 0)
          fail($sformatf("MUTE write refused %0d cycles after the core reset, one at %0d was taken", delay, first_taken));
        if (value !== 32'd0)
          fail($sformatf("MUTE reads 0x%08h after a refused write %0d cycles after the core reset", value, delay));
      end
    end
    if (first_taken <= 0)
      fail($sformatf("no MUTE write met the end of the core reset (first taken at %0d)", first_taken));
    $display("MUTE writes taken from %0d core cycles after core_rst_n rose", first_taken);

    // Writes offered from 0 to 23 core cycles after axi_rst_n rises wait for
    // the slave and are taken
    for (int delay = 0; delay < 24; delay++) begin
      u_axil.to_drive_point();
      axi_rst_n = 0;
      wait_cycles(4);
      axi_release();
      wait_cycles(delay);
      u_axil.lock();
      u_axil.write_raw(MUTE, 32'h80 | 32'(delay), 4'hF, resp, aborted);
      u_axil.unlock();
      if (aborted || resp !== OKAY)
        fail($sformatf("MUTE write %0d cycles after the AXI reset: response %0d", delay, resp));
      u_axil.check(MUTE, 32'h80 | 32'(delay), 32'hFFFF_FFFF, "MUTE after a write that met the AXI reset");
    end
    u_axil.write(MUTE, 32'd0);
  endtask

  // Resets in mid-traffic

  // Asserts core_rst_n in a cycle in which a beat is offered and the skid
  // buffer has room, so that only the raw reset gating of s_axis_tready can
  // refuse it
  task automatic core_reset_with_offer();
    int deadline;

    deadline = core_cycle + 20000;
    forever begin
      @(negedge core_clk);
      #(core_half_ns / 4.0);
      if ((s_axis_tvalid && s_axis_tready) || core_cycle > deadline)
        break;
    end
    if (!(s_axis_tvalid && s_axis_tready))
      fail("no beat offered with s_axis_tready high to meet the core reset");
    core_rst_n = 0;
    run_on = 0;
    foreach (accepting[n]) begin
      accepting[n] = 0;
      tail_budget[n] = 8;
    end
    @(negedge core_clk);
    u_source.stop();
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    logic [31:0] lane_data;
    logic [1:0]  lane_resp;
    bit          lane_aborted;
    bit          lane_done;
    int          deadline;

    load_tables();
    start_run();
    fork
      watch_position();
    join_none

    // A twiddle read waits for the transform, so it is under way when the reset comes
    wait_cycle(start_cycle(1) + 1000);
    lane_done = 0;
    fork
      begin
        u_axil.lock();
        u_axil.read_raw(lane_base(2) + TWIDDLE + 16'h10, lane_data, lane_resp, lane_aborted);
        u_axil.unlock();
        lane_done = 1;
      end
    join_none
    wait_cycle(start_cycle(1) + 1400);
    if (lane_done)
      fail("a TWIDDLE read was served in the middle of the transform");
    core_reset_with_offer();

    deadline = core_cycle + 200;
    while (!lane_done && core_cycle < deadline)
      @(negedge core_clk);
    if (!lane_done)
      fail("the TWIDDLE read under way did not end during the core reset");
    else if (lane_aborted || lane_resp !== SLVERR || lane_data !== 32'd0)
      fail($sformatf("TWIDDLE read cut by the core reset: response %0d, data 0x%08h, expected SLVERR and zero",
                     lane_resp, lane_data));

    // Core resources refuse accesses during the reset, the AXI side still works
    u_axil.read(CTRL, value, SLVERR);
    if (value !== 32'd0)
      fail($sformatf("CTRL read during the core reset returned 0x%08h", value));
    u_axil.write(CTRL, 32'd1, 4'hF, SLVERR);
    u_axil.read(lane_base(0) + XFORM_MAX, value, SLVERR);
    u_axil.write(BROADCAST + TWIDDLE, twiddle[0], 4'hF, SLVERR);
    u_axil.write(SCRATCH, 32'h0C0F_FEE0);
    u_axil.check(SCRATCH, 32'h0C0F_FEE0, 32'hFFFF_FFFF, "SCRATCH during the core reset");
    u_axil.check(ID, ID_VALUE, 32'hFFFF_FFFF, "ID during the core reset");

    // Release with the first beat offered in the same cycle
    @(negedge core_clk);
    core_rst_n = 1;
    u_source.restart();
    deadline = core_cycle + 200;
    while (u_source.accepted == 0 && core_cycle < deadline)
      @(negedge core_clk);
    if (u_source.accepted == 0)
      fail("the beat offered after the core reset was not taken");
    wait_cycles(64);

    u_axil.check(CTRL, 32'd0, 32'h1, "CTRL after the core reset");
    u_axil.check(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after the core reset");
    u_axil.check(FIFO, 32'd0, 32'hFFFF_FFFF, "FIFO after the core reset");
    u_axil.check(LANES, 32'd0, 32'hFFFF_FFFF, "LANES after the core reset");
    u_axil.check(POSITION, 32'd0, 32'hFFFF_FFFF, "POSITION after the core reset");

    // Whole case again from the start
    load_tables();
    start_run(0);
    fork
      watch_position();
    join_none
    stop_run();
    drain();
    check_flags();
    check_transform(value);
    clear_flags();
  endtask

  // Asserts axi_rst_n in a cycle in which an access is offered or under way
  task automatic axi_reset_with_offer();
    int deadline;

    deadline = core_cycle + 20000;
    forever begin
      u_axil.to_drive_point();
      #(core_half_ns / 4.0);
      if (s_axil_awvalid || s_axil_arvalid || u_axil.read_open || u_axil.write_open || core_cycle > deadline)
        break;
    end
    if (!(s_axil_awvalid || s_axil_arvalid || u_axil.read_open || u_axil.write_open))
      fail("no access under way to meet the AXI reset");
    axi_rst_n = 0;
  endtask

  task automatic axi_release();
    u_axil.to_drive_point();
    axi_rst_n = 1;
  endtask

  task automatic test_reset_axi();
    logic [31:0] value;
    logic [31:0] lane_data;
    logic [1:0]  resp;
    bit          aborted;
    bit          done;
    int          deadline;

    load_tables();
    start_run();

    // A write that would stop the run is refused by the reset
    wait_cycle(start_cycle(0) + 3000);
    u_axil.write(SCRATCH, 32'h600D_F00D);
    done = 0;
    fork
      begin
        u_axil.lock();
        u_axil.write_raw(CTRL, 32'd0, 4'hF, resp, aborted);
        u_axil.unlock();
        done = 1;
      end
    join_none
    axi_reset_with_offer();
    while (!done)
      @(negedge core_clk);
    if (!aborted)
      fail("a write offered as axi_rst_n fell was answered");
    repeat (4) u_axil.to_drive_point();
    done = 0;
    fork
      begin
        u_axil.read(SCRATCH, value);
        done = 1;
      end
    join_none
    axi_release();
    deadline = core_cycle + 2000;
    while (!done && core_cycle < deadline)
      @(negedge core_clk);
    if (!done)
      fail("the read offered after the AXI reset did not complete");
    else if (value !== 32'd0)
      fail($sformatf("SCRATCH reads 0x%08h after the AXI reset, expected zero", value));
    u_axil.check(CTRL, 32'd1, 32'h1, "CTRL after the AXI reset");
    u_axil.check(POSITION, 32'd0, 32'hFFFF_000F, "POSITION after the AXI reset");

    // A core access under way finishes in the core domain and its answer is
    // dropped, so the next one waits for it and gets its own data
    wait_cycle(start_cycle(1) + 1000);
    done = 0;
    fork
      begin
        u_axil.lock();
        u_axil.read_raw(lane_base(6) + TWIDDLE + 16'h200, lane_data, resp, aborted);
        u_axil.unlock();
        done = 1;
      end
    join_none
    wait_cycle(start_cycle(1) + 1400);
    axi_reset_with_offer();
    while (!done)
      @(negedge core_clk);
    if (!aborted)
      fail("a read under way as axi_rst_n fell was answered");
    repeat (4) u_axil.to_drive_point();
    done = 0;
    fork
      begin
        u_axil.read(POSITION, value);
        done = 1;
      end
    join_none
    axi_release();
    deadline = core_cycle + 8000;
    while (!done && core_cycle < deadline)
      @(negedge core_clk);
    if (!done)
      fail("the POSITION read after the AXI reset did not complete");
    else if ((value & 32'hFFFF_000F) !== 32'd1)
      fail($sformatf("POSITION after the AXI reset reads 0x%08h, expected 0x00000001", value));
    u_axil.write(SCRATCH, 32'h0BAD_F00D);
    u_axil.check(SCRATCH, 32'h0BAD_F00D, 32'hFFFF_FFFF, "SCRATCH after the second AXI reset");
    u_axil.check(lane_base(6) + TWIDDLE + 16'h200, twiddle[128], 32'hFFFF_FFFF, "TWIDDLE after the AXI reset");

    stop_run();
    drain();
    check_flags();
    check_transform(value);
    clear_flags();
  endtask

  task automatic test_reset_dac();
    logic [31:0] value;
    longint nominal_fs;
    int lane;
    int other;
    int largest;

    lane = 5;
    other = 1;
    nominal_fs = 9 * core_half_fs;
    load_tables();
    start_run();
    fork
      watch_position();
    join_none

    // The lane stays muted through its converter reset and the flush of
    // its underflow below
    wait_cycle(start_cycle(1) + 1000);
    write_mute(8'h01 << lane);

    wait_cycle(start_cycle(1) + 2000);
    monitor_mode[lane] = LOOSE;
    monitor_mode[other] = LOOSE;
    dac_reset_request[lane] = 1;
    dac_reset_request[other] = 1;
    wait_cycles(6 * 9);
    dac_reset_request[lane] = 0;
    dac_reset_request[other] = 0;
    wait_cycles(3000);
    settled[lane] = 1;
    settled[other] = 1;
    wait_cycles(1000);

    // A converter clock 10% fast for 500 ns empties the FIFO. The flag is
    // cleared here, so the end of the run must raise it again.
    settled[lane] = 0;
    dac_half_ns[lane] = real'(longint'($floor(real'(nominal_fs) / 1.1 + 0.5))) / 1.0e6;
    #(500.0);
    dac_half_ns[lane] = real'(nominal_fs) / 1.0e6;
    wait_cycles(2000);
    u_axil.read(FIFO, value);
    if (value !== (32'h100 << lane))
      fail($sformatf("FIFO reads 0x%08h after the fast converter clock, expected 0x%08h", value, 32'h100 << lane));
    u_axil.write(FIFO, value);
    settled[lane] = 1;
    u_axil.check(MUTE, 32'h01 << lane, 32'hFFFF_FFFF, "MUTE after the converter reset");
    write_mute(8'h00);

    stop_run();
    drain();
    check_mute_changes(lane);
    check_flags();
    check_transform(largest);
    clear_flags();
  endtask

  // Converter clock drift, stop and reset on one lane
  task automatic test_fifo_slip();
    logic [31:0] value;
    longint nominal_fs;
    int lane;
    int result;
    int deadline;

    lane = 2;
    nominal_fs = 9 * core_half_fs;
    load_tables();
    start_run();
    fork
      watch_position();
    join_none

    wait_cycle(start_cycle(2) + 100);
    monitor_mode[lane] = LOOSE;
    dac_half_ns[lane] = real'(longint'($floor(real'(nominal_fs) / 1.002 + 0.5))) / 1.0e6;
    #(20000.0);
    dac_half_ns[lane] = real'(longint'($floor(real'(nominal_fs) / 0.998 + 0.5))) / 1.0e6;
    u_axil.read(FIFO, value);
    $display("FIFO after 20 us at +2000 ppm: 0x%08h", value);
    if (value !== (32'h100 << lane))
      fail($sformatf("FIFO reads 0x%08h after the fast converter clock, expected 0x%08h", value, 32'h100 << lane));
    u_axil.write(FIFO, value);
    #(20000.0);
    dac_half_ns[lane] = real'(nominal_fs) / 1.0e6;
    u_axil.read(FIFO, value);
    $display("FIFO after 20 us at -2000 ppm: 0x%08h", value);
    if ((value & ~(32'h101 << lane)) !== 32'd0)
      fail($sformatf("FIFO reads 0x%08h after the slow converter clock, expected lane %0d flags only", value, lane));
    u_axil.write(FIFO, value);
    #(3000.0);

    // Stopped for a whole number of converter periods, about 1 us, so that the
    // clock comes back in its old phase against core_clk. The FIFO overflows.
    u_axil.check(FIFO, 32'd0, 32'hFFFF_FFFF, "FIFO before the clock stop");
    @(negedge dac_clk[lane]);
    dac_stop[lane] = 1;
    @(negedge dac_clk[lane]);
    #(1.0);
    stop_index[lane] = sample_index[lane];
    stale_count[lane] = 0;
    slip_state[lane] = SLIP_STALE;
    $display("%0.1f ns: dac_clk%0d stopped at sample %0d", $realtime, lane, stop_index[lane]);
    #(real'(STOP_PERIODS) * 2.0 * dac_half_ns[lane] - 1.0);
    dac_stop[lane] = 0;
    deadline = core_cycle + 2000;
    while (slip_state[lane] != SLIP_OFF && core_cycle < deadline)
      @(negedge core_clk);
    if (slip_state[lane] != SLIP_OFF) begin
      fail($sformatf("lane %0d: no playback 2000 cycles after the clock stop", lane));
      slip_state[lane] = SLIP_OFF;
    end

    // The overflow flag alone is set, and it stays set until it is cleared
    u_axil.read(FIFO, value);
    $display("FIFO after the clock stop: 0x%08h", value);
    if (value !== (32'h1 << lane))
      fail($sformatf("FIFO reads 0x%08h after the clock stop, expected 0x%08h", value, 32'h1 << lane));
    #(2000.0);
    u_axil.check(FIFO, 32'h1 << lane, 32'hFFFF_FFFF, "FIFO 2 us after the clock stop");
    u_axil.write(FIFO, 32'h1 << lane);
    u_axil.check(FIFO, 32'd0, 32'hFFFF_FFFF, "FIFO after clearing the overflow flag");
    monitor_mode[lane] = LOOSE;

    // Reset pulsed during a stop; the clock runs again while it is still low
    dac_stop[lane] = 1;
    $display("%0.1f ns: dac_clk%0d stopped", $realtime, lane);
    #(500.0);
    dac_reset_request[lane] = 1;
    dac_rst_n[lane] = 0;
    $display("%0.1f ns: dac_rst_n%0d asserted", $realtime, lane);
    #(500.0);
    dac_stop[lane] = 0;
    $display("%0.1f ns: dac_clk%0d restarted", $realtime, lane);
    repeat (6) @(negedge dac_clk[lane]);
    dac_reset_request[lane] = 0;
    @(negedge dac_clk[lane]);
    $display("%0.1f ns: dac_rst_n%0d released", $realtime, lane);
    #(5000.0);
    settled[lane] = 1;

    stop_run();
    drain();
    check_flags(~(32'h101 << lane));
    check_transform(result);
    clear_flags();
  endtask

  // Table writes while running, then a read-back
  task automatic rewrite_tables();
    wait_cycle(start_cycle(0) + 200);
    for (int k = 0; k < 256; k++)
      u_axil.write(BROADCAST + TWIDDLE + 16'(4 * k), twiddle[k]);
    for (int n = 0; n < 8; n++)
      for (int w = n % 4; w < 128; w += 4) begin
        u_axil.write(lane_base(n) + COEF + 16'(8 * w), coef[n][w][31:0]);
        u_axil.write(lane_base(n) + COEF + 16'(8 * w + 4), coef[n][w][63:32]);
      end
    $display("tables rewritten by cycle %0d of the run, %0d periods in", core_cycle - run_cycle,
             (core_cycle - run_cycle) / PERIOD_CYCLES);
  endtask

  task automatic read_back_tables();
    int stride;

    for (int n = 0; n < 8; n++) begin
      stride = (n == 0 || n == 7) ? 1 : 8;
      for (int k = n % stride; k < 256; k += stride)
        u_axil.check(lane_base(n) + TWIDDLE + 16'(4 * k), twiddle[k], 32'hFFFF_FFFF,
                     $sformatf("lane %0d TWIDDLE %0d", n, k));
      for (int w = n % stride; w < 128; w += stride) begin
        u_axil.check(lane_base(n) + COEF + 16'(8 * w), coef[n][w][31:0], 32'hFFFF_FFFF,
                     $sformatf("lane %0d COEF %0d low half", n, w));
        u_axil.check(lane_base(n) + COEF + 16'(8 * w + 4), coef[n][w][63:32], 32'hFFFF_FFFF,
                     $sformatf("lane %0d COEF %0d high half", n, w));
      end
    end
  endtask

  task automatic test_loads();
    int value;
    bit done;

    load_tables();
    start_run();
    done = 0;
    fork
      watch_position();
      begin
        rewrite_tables();
        done = 1;
      end
    join_none
    stop_run();
    drain();
    if (!done)
      fail("table rewrite still going at the end of the run");
    check_flags();
    check_transform(value);
    clear_flags();
    read_back_tables();
  endtask

  // Setup

  initial begin : main
    bit ok;

    errors = 0;
    finished = 0;
    watchdog_on = 0;
    core_cycle = 0;
    run_cycle = 0;
    run_on = 0;
    starts = 0;
    window_on = 0;
    clocks_on = 0;
    core_rst_n = 0;
    axi_rst_n = 0;
    foreach (dac_rst_n[n]) begin
      dac_rst_n[n] = 0;
      dac_stop[n] = 0;
      sample_count[n] = 0;
      sample_index[n] = 0;
      monitor_mode[n] = STRICT;
      reference_lane[n] = (n + 1) % 8;
      tail_budget[n] = 0;
      accepting[n] = 0;
      settled[n] = 0;
      monitor_armed[n] = 0;
      reset_edges[n] = 0;
      restarting[n] = 0;
      release_edges[n] = 0;
      mismatches[n] = 0;
      window_count[n] = 0;
      start_lead[n] = 0;
      slip_state[n] = SLIP_OFF;
      stop_index[n] = 0;
      stale_count[n] = 0;
      flush_cycles[n] = 0;
    end

    period_ns = 0.9042;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    case (test)
      "workload", "underrun", "header_late", "delay_clamp", "framing", "drift":
        case_name = test;
      "fifo_slip":
        case_name = "workload";
      default:
        case_name = "short";
    endcase
    void'($value$plusargs("case=%s", case_name));

    // Every clock is a whole number of femtoseconds, so they stay locked
    core_half_fs = longint'($floor(period_ns * 5.0e5 + 0.5));
    core_half_ns = real'(core_half_fs) / 1.0e6;
    core_period_ns = 2.0 * core_half_ns;
    for (int n = 0; n < 8; n++) begin
      dac_half_ns[n] = real'(9 * core_half_fs) / 1.0e6;
      dac_phase_ns[n] = real'(64'(2 * n) * core_half_fs + 64'(n + 1) * core_half_fs / 11) / 1.0e6;
    end
    u_axil.drive_delay_ns = core_half_ns;
    u_axil.sample_delay_ns = core_half_ns / 2.0;
    u_source.sample_delay_ns = core_half_ns / 2.0;
    $display("test %s, core_clk period %0d fs", test, 2 * core_half_fs);

    ok = 1;
    if (test != "registers")
      load_case(ok);

    watchdog_ns = core_period_ns * real'((periods + 30) * PERIOD_CYCLES);
    watchdog_on = 1;
    if (ok) begin
      power_on();
      case (test)
        "workload": test_workload();
        "underrun", "header_late", "delay_clamp", "framing": play_case();
        "drift": test_drift();
        "registers": test_registers();
        "reset_core": test_reset_core();
        "reset_axi": test_reset_axi();
        "reset_dac": test_reset_dac();
        "fifo_slip": test_fifo_slip();
        "loads": test_loads();
        default: fail($sformatf("unknown test %s", test));
      endcase
    end
    finish_run();
  end

  initial begin : watchdog
    wait (watchdog_on);
    #(watchdog_ns);
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    errors += u_axil.errors + u_source.errors;
    finished = 1;
    u_axil.quiet = 1;
    u_source.quiet = 1;
    $display("%0d errors, %0d register accesses, %0d beats taken", errors, u_axil.accesses, u_source.accepted);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
