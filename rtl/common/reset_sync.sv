// Reset synchronizer and stretcher, with the gate of the domain's handshakes
//
// The raw port goes through two flops and then holds the domain in reset for
// STRETCH more cycles after the synchronized port rises, so that a short pulse
// still gives every register of the domain a whole reset. The kit has no scan
// flop with an asynchronous reset, so the domain resets synchronously from rst.
//
// sync_n is the synchronizer's output: registers that must stop when the port
// falls read it, never the raw port, so that a fall asynchronous to clk can't
// reach the registers of one transfer at different edges. open gates the
// domain's handshake outputs: it falls with the raw port and stays low while
// the synchronizer or the stretched reset shows the fall, so that a pulse of
// two cycles or more closes it until the stretched reset has ended.
module reset_sync #(
  parameter int STRETCH = 8
) (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst,
  output logic sync_n,
  output logic open
);

  localparam int CW = $clog2(STRETCH + 1);

  logic [CW-1:0] count;

  sync_2ff #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_raw),
    .q   (sync_n)
  );

  always_ff @(posedge clk) begin
    if (!sync_n) begin
      count <= '0;
      rst   <= 1'b1;
    end else if (count != CW'(STRETCH)) begin
      count <= count + 1'b1;
      rst   <= 1'b1;
    end else begin
      rst   <= 1'b0;
    end
  end

  assign open = rst_n_raw && sync_n && !rst;

endmodule
