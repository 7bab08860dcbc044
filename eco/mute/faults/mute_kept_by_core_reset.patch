deliberate test bug, for the faults check only: never apply to the design.

MUTE is left out of the core reset, so it keeps its value through one.

--- a/build/eco/mute/src/rtl/top/top_regs.sv
+++ b/build/eco/mute/src/rtl/top/top_regs.sv
@@ -88,7 +88,6 @@
       status <= '0;
       fifo   <= '0;
       run    <= 1'b0;
-      mute   <= '0;
     end else begin
       status <= (status & ~status_clear) | {header_framing_set, header_late_set, framing_set, underrun_set};
       fifo   <= (fifo & ~fifo_clear) | {underflow_set, overflow_set};
