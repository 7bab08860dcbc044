// Output FIFO through converter and core resets at its start level
`timescale 1ps/1ps
module tb_fifo_reset_order (
  output bit done,
  output int errors
);

  localparam int CORE_HALF   = 452;
  localparam int DAC_HALF    = 4068;
  localparam int MAX_REPORTS = 4;

  // The flag bits of each crossing reach their synchronizer FLAG_LAG later
  // than the pointer bits, so a change that lands less than FLAG_LAG before a
  // destination edge is taken there on the pointer and one edge later on the
  // flags, as two synchronizers can split one source edge. The lag is four
  // core periods and about half a converter period, well beyond the
  // crossing's one-period bound.
  localparam int FLAG_LAG = 4000;

  logic        core_clk = 1'b0;
  logic        dac_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        dac_rst_n = 1'b0;
  logic        core_rst;
  logic        dac_rst;
  logic        write_valid = 1'b0;
  logic [31:0] write_data = '0;
  logic        overflow_set;
  logic        underflow_set;
  logic [31:0] dac_data;
  logic        dac_valid;

  // Current run, for the reports
  string       stage = "both resets";
  string       setting = "";
  int          runs = 0;

  // Reports, a few of each kind
  typedef enum int {FLAG, POINTER, SAMPLE} kind_t;
  int          reports [3] = '{default: 0};
  int          flag_runs = 0;
  int          flagged_run = -1;

  task automatic fail(input kind_t kind, input string text);
    errors++;
    if (kind == FLAG && flagged_run != runs) begin
      flag_runs++;
      flagged_run = runs;
    end
    if (reports[kind] < MAX_REPORTS) begin
      reports[kind]++;
      $display("FAIL fifo_reset_order: %s (%s)", text, setting);
    end
  endtask

  // Clocks, the converter clock at core_clk / 9 and dac_phase behind it
  int dac_phase = 100;
  int cycle = 0;
  int write_phase = 0;

  initial while (!done) #(CORE_HALF) core_clk = !core_clk;

  initial begin
    forever begin
      @(posedge core_clk);
      if (cycle == 0) begin
        #(dac_phase);
        dac_clk = 1'b1;
        #(DAC_HALF);
        dac_clk = 1'b0;
      end
    end
  end

  // Lane samples, numbered from 1
  always @(posedge core_clk) begin
    cycle       <= (cycle == 8) ? 0 : cycle + 1;
    write_valid <= (cycle == write_phase);
    if (cycle == write_phase) begin
      write_data <= write_data + 32'd1;
    end
  end

  // Resets through the top's synchronizers
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_raw (core_rst_n),
    .rst       (core_rst)
  );

  reset_sync u_dac_reset (
    .clk       (dac_clk),
    .rst_n_raw (dac_rst_n),
    .rst       (dac_rst)
  );

  top_out_fifo dut (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .overflow_set  (overflow_set),
    .underflow_set (underflow_set),
    .dac_clk       (dac_clk),
    .dac_rst       (dac_rst),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .test_enable   (1'b0)
  );

  // Late flag paths
  logic [2:0] read_flags_late;
  logic [1:0] write_flags_late;

  assign #(FLAG_LAG) read_flags_late  = {dut.read_under, dut.read_ack, dut.read_flush};
  assign #(FLAG_LAG) write_flags_late = {dut.write_ack, dut.write_flush};

  // The force is given again on every change, since the simulator takes the
  // value of a forced expression only when the force is executed.
  initial begin
    force dut.u_read_flags_sync.d = read_flags_late;
    forever begin
      @(read_flags_late);
      force dut.u_read_flags_sync.d = read_flags_late;
    end
  end

  initial begin
    force dut.u_write_flags_sync.d = write_flags_late;
    forever begin
      @(write_flags_late);
      force dut.u_write_flags_sync.d = write_flags_late;
    end
  end

  // FIFO flags
  always @(posedge core_clk) begin
    if (overflow_set) fail(FLAG, {stage, " set overflow_set"});
    if (underflow_set) fail(FLAG, {stage, " set underflow_set"});
  end

  // Gray steps, one bit unless a flush was already up
  logic [3:0] write_gray_before = '0;
  logic [3:0] read_gray_before = '0;
  bit         write_flushing = 1'b1;
  bit         read_flushing = 1'b1;

  always @(posedge core_clk) begin
    if ($countones(dut.write_gray ^ write_gray_before) > 1 && !write_flushing) begin
      fail(POINTER, $sformatf("%s: write_gray went %b to %b on a core edge with no flush up",
                              stage, write_gray_before, dut.write_gray));
    end
    write_gray_before = dut.write_gray;
    write_flushing    = dut.write_flush || dut.read_flush_w;
  end

  always @(posedge dac_clk) begin
    if ($countones(dut.read_gray ^ read_gray_before) > 1 && !read_flushing) begin
      fail(POINTER, $sformatf("%s: read_gray went %b to %b on a converter edge with no flush up",
                              stage, read_gray_before, dut.read_gray));
    end
    read_gray_before = dut.read_gray;
    read_flushing    = dut.read_flush || dut.write_flush_r;
  end

  // Converter samples, in order and each once
  logic [31:0] last_sample = '0;
  int          samples = 0;

  always @(negedge dac_clk) begin
    if (dac_valid) begin
      samples++;
      if (dac_data <= last_sample || dac_data > write_data) begin
        fail(SAMPLE, $sformatf("%s: converter gave sample %0d after sample %0d", stage, dac_data, last_sample));
      end
      last_sample = dac_data;
    end else if (dac_data !== '0) begin
      fail(SAMPLE, $sformatf("%s: converter data %h without valid", stage, dac_data));
    end
  end

  // Samples taken since the last flush
  int         taken = 0;
  logic [3:0] write_bin_before = '0;

  always @(posedge core_clk) begin
    if (dut.write_busy) begin
      taken <= 0;
    end else if (dut.write_bin != write_bin_before) begin
      taken <= taken + 1;
    end
    write_bin_before = dut.write_bin;
  end

  task automatic core_edges(input int count);
    repeat (count) @(posedge core_clk);
    #1;
  endtask

  task automatic dac_edges(input int count);
    repeat (count) @(posedge dac_clk);
    #1;
  endtask

  // One run: a reset pulse of the least length on one side at the start level
  task automatic run(input bit converter_side, input int phase, input int write_at, input int from, input int delay);
    int given;
    runs++;
    if (converter_side) begin
      setting = $sformatf("converter phase %0d ps, write phase %0d, pin falls after sample %0d", phase, write_at, from);
    end else begin
      setting = $sformatf("converter phase %0d ps, write phase %0d, pin falls %0d core cycles after sample %0d",
                          phase, write_at, delay, from);
    end
    stage = "both resets";
    core_edges(1);
    core_rst_n  = 1'b0;
    dac_rst_n   = 1'b0;
    dac_phase   = phase;
    write_phase = write_at;
    dac_edges(4);
    core_rst_n = 1'b1;
    dac_rst_n  = 1'b1;

    wait (taken == from);
    if (converter_side) begin
      stage = "converter reset";
      dac_edges(1);
      dac_rst_n = 1'b0;
      dac_edges(3);
      dac_rst_n = 1'b1;
    end else begin
      stage = "core reset";
      core_edges(delay);
      core_rst_n = 1'b0;
      core_edges(2);
      core_rst_n = 1'b1;
    end

    given = samples;
    dac_edges(40);
    if (samples - given < 20) begin
      fail(SAMPLE, $sformatf("%s: only %0d samples in 40 converter cycles after it", stage, samples - given));
    end
  endtask

  initial begin
    int phases [3] = '{100, 450, 800};
    errors = 0;
    core_edges(20);

    // Converter resets. The read side acts on the reset 4 converter edges
    // after the pin falls, when the write side has taken 4 more samples and
    // stands at write_bin 8, the one position where a read pointer seen as
    // zero reads full.
    foreach (phases[p]) begin
      for (int w = 0; w < 9; w++) begin
        run(1'b1, phases[p], w, 20, 0);
      end
    end

    // Core resets, every read position and core cycle
    foreach (phases[p]) begin
      for (int from = 16; from < 32; from++) begin
        for (int delay = 0; delay < 9; delay++) begin
          run(1'b0, phases[p], 0, from, delay);
        end
      end
    end

    $display("fifo_reset_order: %0d runs, %0d converter samples, %0d runs with a flag", runs, samples, flag_runs);
    done = 1'b1;
  end

endmodule
