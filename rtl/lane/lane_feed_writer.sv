// Feed writer of the transform buffer. Lane j of the four words of group g
// makes buffer word bitrev8(4g + j), so a whole group is held in a 4 x 4
// sample register and written out while the next group arrives. The register
// alternates between holding words in rows and in columns, which lets an
// incoming word take the place of the line being written in the same cycle.
module lane_feed_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         start,
  input  logic         feed_valid,
  input  logic [127:0] feed_data,
  output logic         wr_en,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic         wr_last
);

  logic       armed;
  logic [7:0] word_count;
  logic       transposed;
  logic       writing;
  logic [1:0] line;
  logic [5:0] group;
  logic       take;
  logic       group_full;

  logic [31:0] samples [4][4];

  assign take       = armed && feed_valid;
  assign group_full = take && word_count[1:0] == 2'd3;

  // Word count and write sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      armed      <= 1'b0;
      word_count <= '0;
      transposed <= 1'b0;
      writing    <= 1'b0;
      line       <= '0;
      group      <= '0;
    end else if (start) begin
      armed      <= 1'b1;
      word_count <= '0;
      transposed <= 1'b0;
      writing    <= 1'b0;
      line       <= '0;
    end else begin
      if (take) begin
        word_count <= word_count + 8'd1;
        if (word_count == 8'd255) begin
          armed <= 1'b0;
        end
      end

      if (group_full) begin
        transposed <= !transposed;
        writing    <= 1'b1;
        line       <= '0;
        group      <= word_count[7:2];
      end else if (writing) begin
        writing <= line != 2'd3;
        line    <= line + 2'd1;
      end
    end
  end

  // Sample register
  logic sample_clk;

  clock_gate u_cg_samples (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (test_enable),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    if (take) begin
      for (int j = 0; j < 4; j++) begin
        if (transposed) begin
          samples[j][word_count[1:0]] <= feed_data[32*j +: 32];
        end else begin
          samples[word_count[1:0]][j] <= feed_data[32*j +: 32];
        end
      end
    end
  end

  // Buffer word
  // The group being written was stored in the orientation before the flip.
  // Its word 1 holds bins b + 256 and word 2 bins b + 512, hence the swap.
  logic [31:0] line_sample [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      line_sample[i] = transposed ? samples[i][line] : samples[line][i];
    end
  end

  assign wr_en   = writing;
  assign wr_addr = {line[0], line[1], group[0], group[1], group[2], group[3], group[4], group[5]};
  assign wr_data = {line_sample[3], line_sample[1], line_sample[2], line_sample[0]};
  assign wr_last = writing && line == 2'd3 && group == 6'd63;

endmodule
