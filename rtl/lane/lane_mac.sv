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
  logic signed [24:0] low_i;
  logic signed [24:0] low_q;
  logic signed [23:0] high_i;
  logic signed [23:0] high_q;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;
  logic               first_m1;
  logic               first_m2;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];

  // The multiply is split by coefficient byte so each stage stays within one cycle.
  always_ff @(posedge clk) begin
    low_i    <= sample_i * $signed({1'b0, coef[7:0]});
    low_q    <= sample_q * $signed({1'b0, coef[7:0]});
    high_i   <= sample_i * $signed(coef[15:8]);
    high_q   <= sample_q * $signed(coef[15:8]);
    first_m1 <= first;
  end

  always_ff @(posedge clk) begin
    product_i <= {high_i, 8'd0} + 32'(low_i);
    product_q <= {high_q, 8'd0} + 32'(low_q);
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
