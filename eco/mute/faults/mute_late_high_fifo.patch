deliberate test bug, for the faults check only: never apply to the design.

While the write side of a lane's FIFO counts six words or more, each word
takes the MUTE setting of the word written before it, so a switch reaches the
port one sample later than the fill accounts for. That stays within 8
samples at every fill, and the FIFO never stands that high at its start
level.

--- a/build/eco/mute/src/rtl/top/top_out_fifo.sv
+++ b/build/eco/mute/src/rtl/top/top_out_fifo.sv
@@ -13,6 +13,7 @@
   input  logic [31:0] write_data,
   output logic        overflow_set,
   output logic        underflow_set,
+  output logic        write_high,
 
   input  logic        dac_clk,
   input  logic        dac_rst,
@@ -75,6 +76,16 @@
   );
 
   // Write side
+  logic [3:0] read_bin_w;
+
+  always_comb begin
+    read_bin_w = read_gray_w;
+    for (int i = 2; i >= 0; i--) begin
+      read_bin_w[i] = read_bin_w[i+1] ^ read_gray_w[i];
+    end
+  end
+
+  assign write_high = (4'(write_bin - read_bin_w) >= 4'd6);
   assign write_busy = write_flush || write_ack || read_flush_w || read_ack_w;
   assign write_full = (write_gray == {~read_gray_w[3:2], read_gray_w[1:0]});
 
--- a/build/eco/mute/src/rtl/top/umnak_mod.sv
+++ b/build/eco/mute/src/rtl/top/umnak_mod.sv
@@ -790,6 +790,17 @@
       .q   (mute_q)
     );
 
+    logic        mute_word;
+    logic        fifo_high;
+
+    always_ff @(posedge core_clk) begin
+      if (core_rst) begin
+        mute_word <= 1'b0;
+      end else if (out_valid_q) begin
+        mute_word <= mute_q;
+      end
+    end
+
     assign window_flag[n] = flags_q[0];
     assign delay_flag[n]  = flags_q[1];
 
@@ -797,7 +808,8 @@
       .core_clk      (core_clk),
       .core_rst      (core_rst),
       .write_valid   (out_valid_q),
-      .write_data    (out_data_q & ~{32{mute_q}}),
+      .write_data    (out_data_q & ~{32{fifo_high ? mute_word : mute_q}}),
+      .write_high    (fifo_high),
       .overflow_set  (overflow_set[n]),
       .underflow_set (underflow_set[n]),
       .dac_clk       (dac_clk[n]),
