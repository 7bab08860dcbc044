deliberate test bug, for the faults check only: never apply to the design.

The low half of each sample is gated by a one-stage copy of the MUTE bit, a
cycle ahead of the high half. A word written in the cycle between the two
carries one half of the old setting and one of the new.

--- a/build/eco/mute/src/rtl/top/umnak_mod.sv
+++ b/build/eco/mute/src/rtl/top/umnak_mod.sv
@@ -790,6 +790,15 @@
       .q   (mute_q)
     );
 
+    logic mute_early;
+
+    top_pipe #(.WIDTH(1), .STAGES(1), .RESET(1'b1)) u_mute_early (
+      .clk (core_clk),
+      .rst (core_rst),
+      .d   (mute[n]),
+      .q   (mute_early)
+    );
+
     assign window_flag[n] = flags_q[0];
     assign delay_flag[n]  = flags_q[1];
 
@@ -797,7 +806,7 @@
       .core_clk      (core_clk),
       .core_rst      (core_rst),
       .write_valid   (out_valid_q),
-      .write_data    (out_data_q & ~{32{mute_q}}),
+      .write_data    ({out_data_q[31:16] & ~{16{mute_q}}, out_data_q[15:0] & ~{16{mute_early}}}),
       .overflow_set  (overflow_set[n]),
       .underflow_set (underflow_set[n]),
       .dac_clk       (dac_clk[n]),
