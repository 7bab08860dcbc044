diff -ru a/rtl/top/top_axil.sv b/rtl/top/top_axil.sv
--- a/rtl/top/top_axil.sv
+++ b/rtl/top/top_axil.sv
@@ -115,7 +115,7 @@
   assign top_word      = access_addr[7:2];
   assign lane_window   = (access_addr[15:12] >= 4'h1) && (access_addr[15:12] <= 4'h8);
   assign broadcast     = (access_addr[15:12] == 4'h9);
-  assign core_register = top_window && (top_word >= 6'd4) && (top_word <= 6'd8);
+  assign core_register = top_window && (top_word >= 6'd4) && (top_word <= 6'd9);
   assign core_access   = core_register || lane_window || broadcast;
   assign refused       = (access_write && (access_wstrb != 4'hF)) || (!access_write && broadcast);
   assign core_down     = core_rst;
diff -ru a/rtl/top/top_regs.sv b/rtl/top/top_regs.sv
--- a/rtl/top/top_regs.sv
+++ b/rtl/top/top_regs.sv
@@ -34,7 +34,8 @@
   input  logic [7:0]  delay_flag,
   input  logic [3:0]  sym_index,
   input  logic [15:0] slot_number,
-  output logic        run
+  output logic        run,
+  output logic [7:0]  mute
 );
 
   localparam logic [9:0] CTRL     = 10'd4;
@@ -42,6 +43,7 @@
   localparam logic [9:0] POSITION = 10'd6;
   localparam logic [9:0] FIFO     = 10'd7;
   localparam logic [9:0] LANES    = 10'd8;
+  localparam logic [9:0] MUTE     = 10'd9;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -71,6 +73,7 @@
       POSITION: top_rdata = {slot_number, 12'd0, sym_index};
       FIFO:     top_rdata = {16'd0, fifo};
       LANES:    top_rdata = {16'd0, delay_flag, window_flag};
+      MUTE:     top_rdata = {24'd0, mute};
       default:  top_rdata = '0;
     endcase
   end
@@ -85,12 +88,16 @@
       status <= '0;
       fifo   <= '0;
       run    <= 1'b0;
+      mute   <= '0;
     end else begin
       status <= (status & ~status_clear) | {header_framing_set, header_late_set, framing_set, underrun_set};
       fifo   <= (fifo & ~fifo_clear) | {underflow_set, overflow_set};
       if (top_write && (op_offset == CTRL)) begin
         run <= op_wdata[0];
       end
+      if (top_write && (op_offset == MUTE)) begin
+        mute <= op_wdata[7:0];
+      end
     end
   end
 
diff -ru a/rtl/top/umnak_mod.sv b/rtl/top/umnak_mod.sv
--- a/rtl/top/umnak_mod.sv
+++ b/rtl/top/umnak_mod.sv
@@ -122,6 +122,7 @@
 
   // Sequencer
   logic        run;
+  logic [7:0]  mute;
   logic        sym_pulse;
   logic [3:0]  sym_index;
   logic [15:0] slot_number;
@@ -280,7 +281,8 @@
     .delay_flag         (delay_flag),
     .sym_index          (sym_index),
     .slot_number        (slot_number),
-    .run                (run)
+    .run                (run),
+    .mute               (mute)
   );
 
   // West-side registers of the lane-bound symbol start and reset
@@ -756,6 +758,7 @@
     logic        out_valid_q;
     logic [31:0] out_data_q;
     logic [1:0]  flags_q;
+    logic        mute_q;
 
     top_pipe #(.WIDTH(1), .STAGES(2), .RESET(1'b1)) u_out_valid (
       .clk (core_clk),
@@ -778,6 +781,15 @@
       .q   (flags_q)
     );
 
+    // The mute bit travels beside the lane's output pipeline and zeroes
+    // whole words at the FIFO's write side, so valid keeps its pattern.
+    top_pipe #(.WIDTH(1), .STAGES(2), .RESET(1'b1)) u_mute (
+      .clk (core_clk),
+      .rst (core_rst),
+      .d   (mute[n]),
+      .q   (mute_q)
+    );
+
     assign window_flag[n] = flags_q[0];
     assign delay_flag[n]  = flags_q[1];
 
@@ -785,7 +797,7 @@
       .core_clk      (core_clk),
       .core_rst      (core_rst),
       .write_valid   (out_valid_q),
-      .write_data    (out_data_q),
+      .write_data    (out_data_q & ~{32{mute_q}}),
       .overflow_set  (overflow_set[n]),
       .underflow_set (underflow_set[n]),
       .dac_clk       (dac_clk[n]),
