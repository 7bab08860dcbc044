// Single-port 256 x 128 SRAM (grid banks and symbol buffers)
module sram_256x128 (
  input  logic         clk,
  input  logic         rd_en,
  input  logic         wr_en,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // one request per cycle
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en)) else $error("sram_256x128: read and write in one cycle");
  end

endmodule
