// Lane stand-in for the top's unit test: answers configuration accesses, keeps each start's feed words and plays numbered samples
module umnak_lane #(
  parameter int TAPS = 12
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

  // The top sets no parameter on its lanes, so the stand-in takes its number
  // from its instance name (u_laneN).
  int number = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_lane") begin
        number = int'(path.getc(i + 6)) - int'("0");
      end
    end
  end

  // Sample count, kept through resets so that every sample of a lane is
  // unique over the whole test
  logic [23:0] count = '0;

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
      cfg_rdata <= (cfg_req && !cfg_write) ? (last_write | {8'd0, 8'(number), 6'd0, cfg_addr}) : 32'd0;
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
          out_data  <= {4'hA, 4'(number), count};
          count     <= count + 24'd1;
        end
      end
    end
  end

  // Symbol buffer of the latest start, in feed order. Like the lane's feed
  // writer it is armed by sym_start and takes the next 256 feed words,
  // whenever they come.
  logic [127:0] buffer [256];
  int           buffer_words = 0;
  bit           buffer_armed = 0;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      buffer_armed <= 0;
      buffer_words <= 0;
    end else if (sym_start) begin
      buffer_armed <= 1;
      buffer_words <= 0;
    end else if (buffer_armed && feed_valid) begin
      buffer[buffer_words] <= feed_data;
      buffer_words         <= buffer_words + 1;
      if (buffer_words == 255) buffer_armed <= 0;
    end
  end

  // Window flag on odd lanes, delay flag on lanes 2, 3, 6 and 7
  assign stat_flags = {number[1], number[0]};
  assign scan_out   = scan_in ^ {4{scan_en & scan_mode}};

endmodule
