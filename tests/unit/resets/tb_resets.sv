// Directed test of the top's resets: the top's parts, or the output FIFO alone
`timescale 1ps/1ps
module tb_resets #(
  parameter bit FIFO = 1'b0
);

  localparam longint TIME_OUT = 1_000_000_000;

  string part [2];
  int    parts;
  bit    done [2];
  int    errors [2];

  // The FIFO's sweep runs in a model of its own, since every idle top in the
  // same model slows each of its time steps.
  if (FIFO) begin : g_fifo
    initial begin
      part[0] = "fifo_reset_order";
      parts   = 1;
    end
    tb_fifo_reset_order u_fifo (.done(done[0]), .errors(errors[0]));
  end else begin : g_top
    initial begin
      part[0] = "reset_gate";
      part[1] = "axil_reset_split";
      parts   = 2;
    end
    tb_reset_gate u_gate (.done(done[0]), .errors(errors[0]));
    tb_axil_reset_split u_split (.done(done[1]), .errors(errors[1]));
  end

  initial begin
    fork
      wait (done[0] && (parts == 1 || done[1]));
      #(TIME_OUT);
    join_any
    for (int k = 0; k < parts; k++) begin
      if (!done[k]) begin
        $display("FAIL %s: time-out at %0t ps", part[k], $time);
      end else if (errors[k] == 0) begin
        $display("PASS %s", part[k]);
      end else begin
        $display("FAIL %s: %0d errors", part[k], errors[k]);
      end
    end
    $finish;
  end

endmodule
