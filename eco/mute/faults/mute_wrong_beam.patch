deliberate test bug, for the faults check only: never apply to the design.

MUTE bits 3 and 4 are swapped on their way to the converter ports, so bit 3
mutes beam 4 and bit 4 mutes beam 3.

--- a/build/eco/mute/src/rtl/top/umnak_mod.sv
+++ b/build/eco/mute/src/rtl/top/umnak_mod.sv
@@ -786,7 +786,7 @@
     top_pipe #(.WIDTH(1), .STAGES(2), .RESET(1'b1)) u_mute (
       .clk (core_clk),
       .rst (core_rst),
-      .d   (mute[n]),
+      .d   (mute[(n == 3) ? 4 : (n == 4) ? 3 : n]),
       .q   (mute_q)
     );
 
