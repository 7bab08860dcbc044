// Reset synchronizer and stretcher
//
// The raw port goes through two flops and then holds the domain in reset for
// STRETCH more cycles after the synchronized port rises, so that a short pulse
// still gives every register of the domain a whole reset. The kit has no scan
// flop with an asynchronous reset, so the domain resets synchronously from rst.
module reset_sync #(
  parameter int STRETCH = 8
) (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst
);

  localparam int CW = $clog2(STRETCH + 1);

  logic          rst_n_sync;
  logic [CW-1:0] count;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_raw),
    .q   (rst_n_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count <= '0;
      rst   <= 1'b1;
    end else if (count != CW'(STRETCH)) begin
      count <= count + 1'b1;
      rst   <= 1'b1;
    end else begin
      rst   <= 1'b0;
    end
  end

endmodule
