// Clock and power-up step of the pointer miter, on the solver's global clock
module miter_clock (
  input         rst,
  input         test_enable,
  input         sym_start,
  input         entry_valid,
  input  [63:0] entry_data
);

  reg clk = 1'b0;
  reg first = 1'b1;

  always @($global_clock) begin
    clk   <= !clk;
    first <= 1'b0;
  end

  lane_pointer_miter u_miter (
    .clk         (clk),
    .first       (first),
    .rst         (rst),
    .test_enable (test_enable),
    .sym_start   (sym_start),
    .entry_valid (entry_valid),
    .entry_data  (entry_data)
  );

endmodule
