// Single-port 128 x 64 SRAM (slot banks and coefficient table)
module sram_128x64 (
  input  logic         clk,
  input  logic         rd_en,
  input  logic         wr_en,
  input  logic [6:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // one request per cycle
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en)) else $error("sram_128x64: read and write in one cycle");
  end

endmodule
