// Skid buffer with a registered ready
module top_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             open,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             out_load;

  // The ready output falls with the raw reset port (open), ahead of the
  // synchronizer. The registers see the handshake without that gate, so a
  // fall asynchronous to clk reaches none of them; a word they take after the
  // port has closed is cleared by the reset two edges later.
  assign in_ready = !skid_valid && open;
  assign in_fire  = in_valid && !skid_valid && !rst;
  assign out_load = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      out_valid  <= skid_valid || in_fire;
      skid_valid <= 1'b0;
    end else if (in_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (!out_load && in_fire) begin
      skid_data <= in_data;
    end
  end

endmodule
