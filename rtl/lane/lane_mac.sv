// Complex multiply-accumulate of one tap per cycle, coefficient real
module lane_mac (
  input  logic               clk,
  input  logic               first,
  input  logic [31:0]        sample,
  input  logic [15:0]        coef,
  output logic signed [35:0] sum_i,
  output logic signed [35:0] sum_q
);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [20:0] part_i [4];
  logic signed [20:0] part_q [4];
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               first_m1;
  logic               first_m2;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  // The multiply is split by coefficient nibble, and the top nibble carries the sign, so
  // each stage stays well inside one cycle.
  always_ff @(posedge clk) begin
    for (int n = 0; n < 3; n++) begin
      part_i[n] <= sample_i * $signed({1'b0, coef[4 * n +: 4]});
      part_q[n] <= sample_q * $signed({1'b0, coef[4 * n +: 4]});
    end
    part_i[3] <= sample_i * $signed(coef[15:12]);
    part_q[3] <= sample_q * $signed(coef[15:12]);
    first_m1  <= first;
  end

  always_ff @(posedge clk) begin
    product_i <= (32'(part_i[3]) <<< 12) + (32'(part_i[2]) <<< 8) + (32'(part_i[1]) <<< 4) + 32'(part_i[0]);
    product_q <= (32'(part_q[3]) <<< 12) + (32'(part_q[2]) <<< 8) + (32'(part_q[1]) <<< 4) + 32'(part_q[0]);
    first_m2  <= first_m1;
  end

  // accumulator, one add in the loop
  always_ff @(posedge clk) begin
    if (first_m2) begin
      sum_i <= 36'(product_i);
      sum_q <= 36'(product_q);
    end else begin
      sum_i <= sum_i + 36'(product_i);
      sum_q <= sum_q + 36'(product_q);
    end
  end

endmodule
