deliberate test bug, for the faults check only: never apply to the design.

A muted beam's samples are not written into its output FIFO at all, so the
FIFO runs empty and dac_validN falls while the beam is muted.

--- a/build/eco/mute/src/rtl/top/umnak_mod.sv
+++ b/build/eco/mute/src/rtl/top/umnak_mod.sv
@@ -796,7 +796,7 @@
     top_out_fifo u_fifo (
       .core_clk      (core_clk),
       .core_rst      (core_rst),
-      .write_valid   (out_valid_q),
+      .write_valid   (out_valid_q && !mute_q),
       .write_data    (out_data_q & ~{32{mute_q}}),
       .overflow_set  (overflow_set[n]),
       .underflow_set (underflow_set[n]),
