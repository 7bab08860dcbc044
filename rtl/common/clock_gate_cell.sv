// Simulation model of the kit's ICGx2 cell, for simulators without the kit's cell models
// The design's file lists leave it out: synthesis and the sign-off take the kit's own cell.
module ICGx2_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
