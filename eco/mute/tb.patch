diff -ru a/tb/umnak_tb.sv b/tb/umnak_tb.sv
--- a/tb/umnak_tb.sv
+++ b/tb/umnak_tb.sv
@@ -25,6 +25,18 @@
   localparam int LAG_LIMIT = 12;
   localparam int SETTLED_LAG = 3;
 
+  // Samples a converter port may still give with the old MUTE setting after
+  // the write's BVALID, most and fewest, with the FIFO at its start level (the
+  // reference model's MUTE_BOUND and mute_lag_range)
+  localparam int MUTE_BOUND = 4;
+  localparam int MUTE_FEWEST = 3;
+  localparam int FIFO_WORDS = 8;
+
+  // Converter periods that the drift run holds one clock for. The FIFO then
+  // stands as many words above its start level, and each adds one old sample
+  // to a MUTE switch. A fourth word overflows it at some clock phases.
+  localparam int HELD_WORDS = 3;
+
   // A converter reset holds the read side for two synchronizer and eight
   // stretch cycles. The flush handshake and the write pointer's synchronizer
   // then take at least six more before the start level is seen.
@@ -53,6 +65,7 @@
   localparam logic [15:0] POSITION = 16'h0018;
   localparam logic [15:0] FIFO = 16'h001C;
   localparam logic [15:0] LANES = 16'h0020;
+  localparam logic [15:0] MUTE = 16'h0024;
   localparam logic [15:0] BROADCAST = 16'h9000;
   localparam logic [15:0] LSTATUS = 16'h000;
   localparam logic [15:0] XFORM_LAST = 16'h004;
@@ -164,6 +177,30 @@
   int     stale_count [8];
   int     flush_cycles [8];
 
+  // Beam mute: the setting that each port's samples follow, and the switch
+  // that the last MUTE write started
+  logic [7:0] mute_value = '0;
+  logic [7:0] mute_request = '0;
+  bit     mute_write_open = 0;
+  int     response_cycle = 0;
+  bit     mute_now [8] = '{default: 0};
+  bit     mute_next [8] = '{default: 0};
+  bit     mute_switching [8] = '{default: 0};
+  int     mute_from [8] = '{default: 0};
+  int     mute_changes [8] = '{default: 0};
+  int     mute_boundaries [8] = '{default: 0};
+  int     mute_most = 0;
+  int     mute_bound [8] = '{default: MUTE_BOUND};
+  int     mute_last [8] = '{default: 0};
+  int     port_count [8] = '{default: 0};
+
+  // Converter valid pattern
+  int     dac_cycle [8] = '{default: 0};
+  int     valid_first [8] = '{default: 0};
+  int     valid_last [8] = '{default: 0};
+  int     valid_cycles [8] = '{default: 0};
+  int     valid_gaps [8] = '{default: 0};
+
   umnak_mod dut (
     .core_clk       (core_clk),
     .axi_clk        (axi_clk),
@@ -313,6 +350,17 @@
       check_sample(n, dac_valid[n], dac_data[n]);
   end
 
+  for (genvar n = 0; n < 8; n++) begin : valid_pattern
+    always @(negedge dac_clk[n])
+      record_valid(n, dac_valid[n]);
+  end
+
+  // A MUTE write's response starts the switch of every lane whose bit it
+  // changes
+  always @(posedge s_axil_bvalid)
+    if (mute_write_open)
+      mute_response();
+
   // Messages
 
   task automatic fail(input string text);
@@ -345,9 +393,13 @@
     int low;
     int high;
     int found;
+    logic [31:0] want;
+    bit muted;
 
     if (!monitor_armed[n])
       return;
+    if (valid === 1'b1)
+      port_count[n]++;
 
     // A converter reset acts through its synchronizer and stretcher, so the
     // port is judged from the fifth falling edge after it is asserted.
@@ -408,11 +460,12 @@
         fail($sformatf("lane %0d: extra sample 0x%08h after all %0d expected", n, data, sample_count[n]));
         return;
       end
-      if (data !== expected[n][sample_index[n]]) begin
+      port_value(n, data, expected[n][sample_index[n]], want);
+      if (data !== want) begin
         mismatches[n]++;
         if (mismatches[n] <= 5)
           fail($sformatf("lane %0d: sample %0d is 0x%08h, expected 0x%08h",
-                         n, sample_index[n], data, expected[n][sample_index[n]]));
+                         n, sample_index[n], data, want));
         else
           errors++;
       end
@@ -420,6 +473,10 @@
       return;
     end
 
+    loose_mute(n, data, muted);
+    if (muted)
+      return;
+
     // Loose mode: samples may be lost but come in order and never twice. A
     // lane cannot run further ahead of an undisturbed one than its FIFO holds.
     reference = sample_index[reference_lane[n]];
@@ -525,6 +582,138 @@
     slip_state[n] = SLIP_OFF;
   endtask
 
+  // Beam mute
+
+  task automatic mute_response();
+    mute_write_open = 0;
+    response_cycle = core_cycle;
+    for (int n = 0; n < 8; n++)
+      if (mute_request[n] != mute_value[n]) begin
+        if (mute_switching[n])
+          fail($sformatf("lane %0d: MUTE changed again before the last change reached the port", n));
+        mute_switching[n] = 1;
+        mute_next[n] = mute_request[n];
+        // A sample loaded before BVALID and not yet checked counts before it
+        mute_from[n] = port_count[n] + ((dac_clk[n] && dac_valid[n]) ? 1 : 0);
+        mute_changes[n]++;
+      end
+    mute_value = mute_request;
+  endtask
+
+  task automatic write_mute(input logic [7:0] value);
+    mute_request = value;
+    mute_write_open = 1;
+    u_axil.write(MUTE, {24'hFF_FFFF, value});
+    if (mute_write_open) begin
+      mute_write_open = 0;
+      fail($sformatf("no BVALID seen for the MUTE write of 0x%02h", value));
+    end
+  endtask
+
+  task automatic mute_boundary(input int n, input int offset);
+    mute_now[n] = mute_next[n];
+    mute_switching[n] = 0;
+    mute_boundaries[n]++;
+    mute_last[n] = offset;
+    if (offset > mute_most)
+      mute_most = offset;
+    $display("lane %0d: %0s from sample %0d after BVALID", n, mute_now[n] ? "muted" : "unmuted", offset);
+  endtask
+
+  // What the port must give for a model sample under the lane's setting. In a
+  // switch, samples follow the old setting up to the boundary, the first that
+  // follows only the new one, which is at most mute_bound samples after
+  // BVALID. A zero model sample fits either, and leaves the boundary open.
+  task automatic port_value(input int n, input logic [31:0] data, input logic [31:0] model,
+                            output logic [31:0] want);
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    int offset;
+
+    old_value = mute_now[n] ? 32'd0 : model;
+    want = old_value;
+    if (!mute_switching[n])
+      return;
+    new_value = mute_next[n] ? 32'd0 : model;
+    offset = port_count[n] - 1 - mute_from[n];
+    if (data === new_value && (data !== old_value || offset >= mute_bound[n])) begin
+      mute_boundary(n, offset);
+      want = new_value;
+    end else if (offset >= mute_bound[n]) begin
+      // Counted as a boundary one sample on, so the figures show the miss
+      fail($sformatf("lane %0d: sample %0d after BVALID is 0x%08h, the model's is 0x%08h, and MUTE has been %0d since",
+                     n, offset, data, model, mute_next[n]));
+      mute_boundary(n, offset + 1);
+      want = data;
+    end
+  endtask
+
+  // A lane in loose mode has no known place while muted, so a muted sample
+  // only has to be zero. It moves the lane's place on by one, which never
+  // passes the true place since samples may be lost but never repeated.
+  task automatic loose_mute(input int n, input logic [31:0] data, output bit muted);
+    int offset;
+
+    if (mute_switching[n]) begin
+      offset = port_count[n] - 1 - mute_from[n];
+      if ((data === 32'd0) == mute_next[n]) begin
+        mute_boundary(n, offset);
+      end else if (offset >= mute_bound[n]) begin
+        fail($sformatf("lane %0d: sample %0d after BVALID is 0x%08h, and MUTE has been %0d since",
+                       n, offset, data, mute_next[n]));
+        mute_boundary(n, offset + 1);
+      end
+    end
+    muted = mute_now[n];
+    if (!muted)
+      return;
+    if (data !== 32'd0)
+      fail($sformatf("lane %0d: sample 0x%08h while muted", n, data));
+    sample_index[n]++;
+  endtask
+
+  task automatic record_valid(input int n, input logic valid);
+    dac_cycle[n]++;
+    if (valid !== 1'b1)
+      return;
+    if (valid_cycles[n] == 0)
+      valid_first[n] = dac_cycle[n];
+    else if (dac_cycle[n] != valid_last[n] + 1)
+      valid_gaps[n]++;
+    valid_last[n] = dac_cycle[n];
+    valid_cycles[n]++;
+  endtask
+
+  task automatic valid_restart();
+    for (int n = 0; n < 8; n++) begin
+      valid_first[n] = 0;
+      valid_last[n] = 0;
+      valid_cycles[n] = 0;
+      valid_gaps[n] = 0;
+    end
+  endtask
+
+  // Every lane's dac_valid against a lane that was never muted. The converter
+  // clocks lie less than a cycle apart, so a run starts within one cycle.
+  task automatic check_valid_pattern(input int reference);
+    for (int n = 0; n < 8; n++) begin
+      $display("lane %0d: dac_valid high in %0d converter cycles from cycle %0d, %0d gaps, %0d MUTE changes",
+               n, valid_cycles[n], valid_first[n], valid_gaps[n], mute_changes[n]);
+      if (valid_cycles[n] != valid_cycles[reference] || valid_gaps[n] != valid_gaps[reference]
+          || valid_first[n] < valid_first[reference] - 1 || valid_first[n] > valid_first[reference] + 1)
+        fail($sformatf("lane %0d: dac_valid high in %0d cycles from %0d with %0d gaps, lane %0d in %0d from %0d with %0d",
+                       n, valid_cycles[n], valid_first[n], valid_gaps[n], reference,
+                       valid_cycles[reference], valid_first[reference], valid_gaps[reference]));
+    end
+  endtask
+
+  task automatic check_mute_changes(input int n);
+    if (mute_switching[n])
+      fail($sformatf("lane %0d: the last MUTE change never reached the port", n));
+    if (mute_boundaries[n] != mute_changes[n])
+      fail($sformatf("lane %0d: %0d boundaries for %0d MUTE changes", n, mute_boundaries[n], mute_changes[n]));
+  endtask
+
   task automatic monitors_restart();
     for (int n = 0; n < 8; n++) begin
       sample_index[n] = 0;
@@ -842,17 +1031,64 @@
 
   // Tests
 
+  // Beams 0, 2, 3, 6 and 7 are muted and unmuted while the run plays, and
+  // beams 1, 4 and 5 never are
+  task automatic mute_workload(output bit done);
+    logic [8:0] phases;
+
+    done = 0;
+    wait_cycle(start_cycle(2) + 300);
+    write_mute(8'h01);
+    u_axil.check(MUTE, 32'h01, 32'hFFFF_FFFF, "MUTE");
+    wait_cycle(start_cycle(2) + 3000);
+    write_mute(8'h81);
+    wait_cycle(start_cycle(2) + 6000);
+    write_mute(8'h81);
+    wait_cycle(start_cycle(3) + 1000);
+    write_mute(8'h88);
+    u_axil.check(MUTE, 32'h88, 32'hFFFF_FFFF, "MUTE");
+    wait_cycle(start_cycle(3) + 4000);
+    write_mute(8'h00);
+
+    // Beam 6 switches 18 times. 211 cycles apart, the responses meet every
+    // phase of the 9-cycle sample grid, so a word written in the cycle of a
+    // switch is seen whole.
+    phases = '0;
+    for (int k = 0; k < 18; k++) begin
+      wait_cycle(start_cycle(4) + 400 + 211 * k);
+      write_mute(mute_value ^ 8'h40);
+      phases[(response_cycle - run_cycle) % 9] = 1'b1;
+    end
+    if (phases != 9'h1FF)
+      fail($sformatf("the MUTE responses met the sample grid at phases 0x%03h only", phases));
+
+    wait_cycle(start_cycle(5) + 2000);
+    write_mute(8'hCD);
+    u_axil.check(STATUS, params[3], 32'hFFFF_FFFF, "STATUS with five beams muted");
+    u_axil.check(FIFO, params[5], 32'hFFFF_FFFF, "FIFO with five beams muted");
+    wait_cycle(start_cycle(6) + 2000);
+    write_mute(8'h00);
+
+    // Beam 2 stays muted to the end of the run
+    wait_cycle(start_cycle(periods - 2) + 3000);
+    write_mute(8'h04);
+    done = 1;
+  endtask
+
   task automatic test_workload();
     int largest;
     int window_start;
     int window_periods;
     real cycles;
     real most;
+    bit mute_done;
 
     load_tables();
+    valid_restart();
     start_run();
     fork
       watch_position();
+      mute_workload(mute_done);
     join_none
 
     // Whole periods from symbol start 1 to the last one
@@ -869,6 +1105,14 @@
     check_transform(largest);
     clear_flags();
 
+    if (!mute_done)
+      fail("the MUTE changes did not finish within the run");
+    check_valid_pattern(1);
+    for (int n = 0; n < 8; n++)
+      check_mute_changes(n);
+    $display("MUTE boundaries at most %0d samples after BVALID", mute_most);
+    write_mute(8'h00);
+
     most = 0.0;
     for (int n = 0; n < 8; n++) begin
       cycles = (window_count[n] == 0) ? 1.0e9 : real'(window_periods * PERIOD_CYCLES) / real'(window_count[n]);
@@ -882,6 +1126,90 @@
     $display("FIGURE transform_cycles %0d", largest);
   endtask
 
+  // The lane's converter clock is held for HELD_WORDS whole periods, so it
+  // comes back in its old phase with as many words piled up in its FIFO,
+  // which stay there to the end of the run. The lane then switches 18 times,
+  // 211 cycles apart, so the responses meet every phase of the sample grid.
+  task automatic mute_above_start(input int lane, output bit done);
+    int reference;
+    int lead;
+    int above;
+    int fewest;
+    int most;
+    int deadline;
+    logic [8:0] phases;
+
+    done = 0;
+    reference = reference_lane[lane];
+    wait (run_on);
+    wait_cycle(start_cycle(3) + 200);
+    @(posedge dac_clk[lane]);
+    lead = sample_index[reference] - sample_index[lane];
+
+    @(negedge dac_clk[lane]);
+    dac_stop[lane] = 1;
+    @(negedge dac_clk[lane]);
+    #(real'(HELD_WORDS) * 2.0 * dac_half_ns[lane]);
+    dac_stop[lane] = 0;
+    $display("%0.1f ns: dac_clk%0d held for %0d converter periods", $realtime, lane, HELD_WORDS);
+
+    // Words above the start level, from the lane's lag behind its reference
+    wait_cycles(200);
+    @(posedge dac_clk[lane]);
+    above = sample_index[reference] - sample_index[lane] - lead;
+    $display("lane %0d: FIFO %0d words above its start level, holding %0d or %0d words",
+             lane, above, MUTE_FEWEST + above, MUTE_BOUND + above);
+    if (above != HELD_WORDS)
+      fail($sformatf("lane %0d: FIFO %0d words above its start level after %0d held converter periods",
+                     lane, above, HELD_WORDS));
+    mute_bound[lane] = (MUTE_BOUND + above > FIFO_WORDS) ? FIFO_WORDS : MUTE_BOUND + above;
+
+    fewest = FIFO_WORDS;
+    most = 0;
+    phases = '0;
+    for (int k = 0; k < 18; k++) begin
+      wait_cycle(start_cycle(4) + 500 + 211 * k);
+      write_mute(mute_value ^ (8'h01 << lane));
+      phases[(response_cycle - run_cycle) % 9] = 1'b1;
+      deadline = core_cycle + 1000;
+      while (mute_switching[lane] && core_cycle < deadline)
+        @(negedge core_clk);
+      if (mute_switching[lane]) begin
+        fail($sformatf("lane %0d: no MUTE boundary 1000 cycles after BVALID", lane));
+        continue;
+      end
+      if (mute_last[lane] < fewest)
+        fewest = mute_last[lane];
+      if (mute_last[lane] > most)
+        most = mute_last[lane];
+      if (mute_last[lane] < MUTE_FEWEST + above || mute_last[lane] > mute_bound[lane])
+        fail($sformatf("lane %0d: MUTE boundary %0d samples after BVALID with the FIFO %0d words above its start level, expected %0d to %0d",
+                       lane, mute_last[lane], above, MUTE_FEWEST + above, mute_bound[lane]));
+    end
+    if (phases != 9'h1FF)
+      fail($sformatf("the MUTE responses met the sample grid at phases 0x%03h only", phases));
+    $display("lane %0d: MUTE boundaries %0d to %0d samples after BVALID with the FIFO %0d words above its start level, bound %0d",
+             lane, fewest, most, above, mute_bound[lane]);
+    done = 1;
+  endtask
+
+  task automatic test_drift();
+    int lane;
+    bit mute_done;
+
+    lane = 4;
+    valid_restart();
+    fork
+      mute_above_start(lane, mute_done);
+    join_none
+    play_case();
+
+    if (!mute_done)
+      fail("the MUTE changes above the start level did not finish within the run");
+    check_mute_changes(lane);
+    check_valid_pattern(reference_lane[lane]);
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [31:0] read_data;
@@ -892,7 +1220,7 @@
     logic [15:0] unmapped [12];
     int largest;
 
-    unmapped = '{16'h0008, 16'h000C, 16'h0024, 16'h00FC, 16'h0100, 16'h0FFC,
+    unmapped = '{16'h0008, 16'h000C, 16'h0028, 16'h00FC, 16'h0100, 16'h0FFC,
                  16'h100C, 16'h13FC, 16'h1C00, 16'h8FFC, 16'hA000, 16'hFFFC};
 
     // Identity and scratch
@@ -1036,6 +1364,110 @@
     u_axil.check(STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after clearing");
     u_axil.check(FIFO, 32'd0, 32'hFFFF_FFFF, "FIFO after clearing");
     u_axil.check(SCRATCH, 32'hCAFE_F00D, 32'hFFFF_FFFF, "SCRATCH at the end");
+
+    mute_registers();
+  endtask
+
+  task automatic mute_registers();
+    logic [31:0] value;
+    logic [1:0]  resp;
+    bit          aborted;
+    int          first_taken;
+
+    // Read back, bits 31:8 read zero
+    u_axil.check(MUTE, 32'd0, 32'hFFFF_FFFF, "MUTE after reset");
+    for (int i = 0; i < 8; i++) begin
+      u_axil.write(MUTE, 32'hFFFF_FF00 | (32'h1 << i));
+      u_axil.check(MUTE, 32'h1 << i, 32'hFFFF_FFFF, "MUTE");
+    end
+    u_axil.write(MUTE, 32'h0000_005A);
+    u_axil.check(MUTE, 32'h5A, 32'hFFFF_FFFF, "MUTE");
+    u_axil.write(MUTE, 32'hFF, 4'h7, SLVERR);
+    u_axil.write(MUTE, 32'h00, 4'h1, SLVERR);
+    u_axil.check(MUTE, 32'h5A, 32'hFFFF_FFFF, "MUTE after partial writes");
+    u_axil.check(CTRL, 32'd0, 32'hFFFF_FFFF, "CTRL beside MUTE");
+    u_axil.check(LANES, 32'd0, 32'hFFFF_FFFF, "LANES beside MUTE");
+
+    // Offset 0x024 of the broadcast window is a lane offset, not MUTE
+    u_axil.write(BROADCAST + 16'h024, 32'hFF);
+    u_axil.read(BROADCAST + 16'h024, value, SLVERR);
+    u_axil.check(lane_base(3) + 16'h024, 32'd0, 32'hFFFF_FFFF, "lane 3 offset 0x024");
+    u_axil.check(MUTE, 32'h5A, 32'hFFFF_FFFF, "MUTE after a broadcast write");
+
+    // A core reset alone clears MUTE, and refuses MUTE accesses while it lasts
+    u_axil.write(MUTE, 32'hC3);
+    @(negedge core_clk);
+    core_rst_n = 0;
+    wait_cycles(4);
+    u_axil.read(MUTE, value, SLVERR);
+    if (value !== 32'd0)
+      fail($sformatf("MUTE read during the core reset returned 0x%08h", value));
+    u_axil.write(MUTE, 32'h3C, 4'hF, SLVERR);
+    @(negedge core_clk);
+    core_rst_n = 1;
+    wait_cycles(40);
+    u_axil.check(MUTE, 32'd0, 32'hFFFF_FFFF, "MUTE after a core reset");
+    u_axil.check(SCRATCH, 32'hCAFE_F00D, 32'hFFFF_FFFF, "SCRATCH after a core reset");
+
+    // An AXI reset alone keeps it
+    u_axil.write(MUTE, 32'h96);
+    u_axil.to_drive_point();
+    axi_rst_n = 0;
+    wait_cycles(8);
+    axi_release();
+    u_axil.check(MUTE, 32'h96, 32'hFFFF_FFFF, "MUTE after an AXI reset");
+    u_axil.check(SCRATCH, 32'd0, 32'hFFFF_FFFF, "SCRATCH after an AXI reset");
+
+    // Writes offered from 0 to 23 core cycles after core_rst_n rises: those
+    // that the bridge still sees in reset end with SLVERR and no effect, and
+    // from the first cycle after it every write is taken
+    first_taken = -1;
+    for (int delay = 0; delay < 24; delay++) begin
+      @(negedge core_clk);
+      core_rst_n = 0;
+      wait_cycles(4);
+      @(negedge core_clk);
+      core_rst_n = 1;
+      wait_cycles(delay);
+      u_axil.lock();
+      u_axil.write_raw(MUTE, 32'(delay + 1), 4'hF, resp, aborted);
+      u_axil.unlock();
+      wait_cycles(24);
+      u_axil.read(MUTE, value);
+      if (aborted || (resp !== OKAY && resp !== SLVERR)) begin
+        fail($sformatf("MUTE write %0d cycles after the core reset: response %0d", delay, resp));
+      end else if (resp === OKAY) begin
+        if (first_taken < 0)
+          first_taken = delay;
+        if (value !== 32'(delay + 1))
+          fail($sformatf("MUTE reads 0x%08h after a write taken %0d cycles after the core reset", value, delay));
+      end else begin
+        if (first_taken >= 0)
+          fail($sformatf("MUTE write refused %0d cycles after the core reset, one at %0d was taken", delay, first_taken));
+        if (value !== 32'd0)
+          fail($sformatf("MUTE reads 0x%08h after a refused write %0d cycles after the core reset", value, delay));
+      end
+    end
+    if (first_taken <= 0)
+      fail($sformatf("no MUTE write met the end of the core reset (first taken at %0d)", first_taken));
+    $display("MUTE writes taken from %0d core cycles after core_rst_n rose", first_taken);
+
+    // Writes offered from 0 to 23 core cycles after axi_rst_n rises wait for
+    // the slave and are taken
+    for (int delay = 0; delay < 24; delay++) begin
+      u_axil.to_drive_point();
+      axi_rst_n = 0;
+      wait_cycles(4);
+      axi_release();
+      wait_cycles(delay);
+      u_axil.lock();
+      u_axil.write_raw(MUTE, 32'h80 | 32'(delay), 4'hF, resp, aborted);
+      u_axil.unlock();
+      if (aborted || resp !== OKAY)
+        fail($sformatf("MUTE write %0d cycles after the AXI reset: response %0d", delay, resp));
+      u_axil.check(MUTE, 32'h80 | 32'(delay), 32'hFFFF_FFFF, "MUTE after a write that met the AXI reset");
+    end
+    u_axil.write(MUTE, 32'd0);
   endtask
 
   // Resets in mid-traffic
@@ -1274,6 +1706,11 @@
       watch_position();
     join_none
 
+    // The lane stays muted through its converter reset and the flush of
+    // its underflow below
+    wait_cycle(start_cycle(1) + 1000);
+    write_mute(8'h01 << lane);
+
     wait_cycle(start_cycle(1) + 2000);
     monitor_mode[lane] = LOOSE;
     monitor_mode[other] = LOOSE;
@@ -1299,9 +1736,12 @@
       fail($sformatf("FIFO reads 0x%08h after the fast converter clock, expected 0x%08h", value, 32'h100 << lane));
     u_axil.write(FIFO, value);
     settled[lane] = 1;
+    u_axil.check(MUTE, 32'h01 << lane, 32'hFFFF_FFFF, "MUTE after the converter reset");
+    write_mute(8'h00);
 
     stop_run();
     drain();
+    check_mute_changes(lane);
     check_flags();
     check_transform(largest);
     clear_flags();
@@ -1529,7 +1969,8 @@
       power_on();
       case (test)
         "workload": test_workload();
-        "underrun", "header_late", "delay_clamp", "framing", "drift": play_case();
+        "underrun", "header_late", "delay_clamp", "framing": play_case();
+        "drift": test_drift();
         "registers": test_registers();
         "reset_core": test_reset_core();
         "reset_axi": test_reset_axi();
