// Radix-2 butterfly of the inverse transform with a pipelined complex multiplier.
// Each 16 x 17 product is split at twiddle bit 9 into two narrower products
// that are added back one stage later. The product sums, the rounding, the
// add and the saturation follow in stages of their own, so a result leaves
// six cycles after its operands.
module lane_butterfly (
  input  logic        clk,
  input  logic [31:0] top,
  input  logic [31:0] bottom,
  input  logic [16:0] wc,
  input  logic [16:0] ws,
  output logic [31:0] top_out,
  output logic [31:0] bottom_out
);

  function automatic logic [15:0] halve_saturate(input logic signed [17:0] sum);
    logic signed [16:0] half;
    half = 17'(sum >>> 1);
    if (half[16] != half[15]) begin
      return half[16] ? 16'h8000 : 16'h7fff;
    end
    return half[15:0];
  endfunction

  logic signed [15:0] bottom_i;
  logic signed [15:0] bottom_q;
  logic signed [9:0]  wc_low;
  logic signed [9:0]  ws_low;
  logic signed [7:0]  wc_high;
  logic signed [7:0]  ws_high;

  assign bottom_i = bottom[15:0];
  assign bottom_q = bottom[31:16];
  assign wc_low   = {1'b0, wc[8:0]};
  assign ws_low   = {1'b0, ws[8:0]};
  assign wc_high  = wc[16:9];
  assign ws_high  = ws[16:9];

  // Partial products
  logic signed [25:0] low_ic;
  logic signed [25:0] low_qs;
  logic signed [25:0] low_is;
  logic signed [25:0] low_qc;
  logic signed [23:0] high_ic;
  logic signed [23:0] high_qs;
  logic signed [23:0] high_is;
  logic signed [23:0] high_qc;

  always_ff @(posedge clk) begin
    low_ic  <= 26'(bottom_i) * 26'(wc_low);
    low_qs  <= 26'(bottom_q) * 26'(ws_low);
    low_is  <= 26'(bottom_i) * 26'(ws_low);
    low_qc  <= 26'(bottom_q) * 26'(wc_low);
    high_ic <= 24'(bottom_i) * 24'(wc_high);
    high_qs <= 24'(bottom_q) * 24'(ws_high);
    high_is <= 24'(bottom_i) * 24'(ws_high);
    high_qc <= 24'(bottom_q) * 24'(wc_high);
  end

  // Real and imaginary sums per half
  logic signed [24:0] real_high;
  logic signed [26:0] real_low;
  logic signed [24:0] imag_high;
  logic signed [26:0] imag_low;

  always_ff @(posedge clk) begin
    real_high <= 25'(high_ic) - 25'(high_qs);
    real_low  <= 27'(low_ic) - 27'(low_qs);
    imag_high <= 25'(high_is) + 25'(high_qc);
    imag_low  <= 27'(low_is) + 27'(low_qc);
  end

  // Full products, bits 32:14
  // The exact sums are at most 2^31 in magnitude, so 33 bits hold them and
  // the wrap of the narrower operands cancels out.
  logic signed [18:0] real_upper;
  logic signed [18:0] imag_upper;

  always_ff @(posedge clk) begin
    real_upper <= 19'(((33'(real_high) <<< 9) + 33'(real_low)) >>> 14);
    imag_upper <= 19'(((33'(imag_high) <<< 9) + 33'(imag_low)) >>> 14);
  end

  // Rounding
  logic signed [17:0] product_i;
  logic signed [17:0] product_q;

  always_ff @(posedge clk) begin
    product_i <= 18'((20'(real_upper) + 20'sd1) >>> 1);
    product_q <= 18'((20'(imag_upper) + 20'sd1) >>> 1);
  end

  // Top operand delay
  logic [31:0] top_delay [4];

  always_ff @(posedge clk) begin
    top_delay[0] <= top;
    for (int i = 1; i < 4; i++) begin
      top_delay[i] <= top_delay[i-1];
    end
  end

  // Add and subtract
  logic signed [15:0] top_i;
  logic signed [15:0] top_q;
  logic signed [17:0] sum_top_i;
  logic signed [17:0] sum_top_q;
  logic signed [17:0] sum_bottom_i;
  logic signed [17:0] sum_bottom_q;

  assign top_i = top_delay[3][15:0];
  assign top_q = top_delay[3][31:16];

  always_ff @(posedge clk) begin
    sum_top_i    <= 18'(top_i) + product_i + 18'sd1;
    sum_top_q    <= 18'(top_q) + product_q + 18'sd1;
    sum_bottom_i <= 18'(top_i) - product_i + 18'sd1;
    sum_bottom_q <= 18'(top_q) - product_q + 18'sd1;
  end

  // Halve and saturate
  always_ff @(posedge clk) begin
    top_out    <= {halve_saturate(sum_top_q), halve_saturate(sum_top_i)};
    bottom_out <= {halve_saturate(sum_bottom_q), halve_saturate(sum_bottom_i)};
  end

endmodule
