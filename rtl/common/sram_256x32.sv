// Single-port 256 x 32 SRAM (twiddle table)
module sram_256x32 (
  input  logic         clk,
  input  logic         rd_en,
  input  logic         wr_en,
  input  logic [7:0]   addr,
  input  logic [31:0]  wdata,
  output logic [31:0]  rdata
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (rd_en | wr_en),
    .we_in   (wr_en),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

  // one request per cycle
  always_ff @(posedge clk) begin
    assert (!(rd_en && wr_en)) else $error("sram_256x32: read and write in one cycle");
  end

endmodule
