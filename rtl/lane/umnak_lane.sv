// Lane partition: transform, interpolator and rotator for one beam
module umnak_lane #(
  parameter int TAPS = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         sym_start,

  input  logic         feed_valid,
  input  logic [127:0] feed_data,
  input  logic         prm_valid,
  input  logic [63:0]  prm_data,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic         out_valid,
  output logic [31:0]  out_data,
  output logic [1:0]   stat_flags,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

endmodule
