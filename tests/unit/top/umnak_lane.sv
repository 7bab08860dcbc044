// Lane stand-in for the top's unit test: acknowledges configuration accesses and plays a counter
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

  logic [3:0]  phase;
  logic        playing;
  logic [31:0] last_write;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      cfg_rdata  <= '0;
      last_write <= '0;
      playing    <= 1'b0;
      phase      <= '0;
      out_valid  <= 1'b0;
      out_data   <= '0;
    end else begin
      cfg_ack   <= cfg_req;
      cfg_rdata <= (cfg_req && !cfg_write) ? (last_write | {22'd0, cfg_addr}) : 32'd0;
      if (cfg_req && cfg_write) begin
        last_write <= cfg_wdata;
      end

      if (sym_start) begin
        playing <= 1'b1;
      end
      out_valid <= 1'b0;
      if (playing) begin
        phase <= (phase == 4'd8) ? 4'd0 : phase + 4'd1;
        if (phase == 4'd8) begin
          out_valid <= 1'b1;
          out_data  <= out_data + 32'd1;
        end
      end
    end
  end

  assign stat_flags = {1'b0, TAPS == 8};
  assign scan_out   = scan_in ^ {4{scan_en & scan_mode}};

endmodule
