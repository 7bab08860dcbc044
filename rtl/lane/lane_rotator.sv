// Doppler rotator: quadrant pre-rotation, a 16-step CORDIC at two steps per stage, rounding
module lane_rotator (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [19:0] in_theta,
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam logic [19:0] ANGLE [16] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652,    20'd326,   20'd163,   20'd81,    20'd41,    20'd20,   20'd10,   20'd5
  };

  typedef struct packed {
    logic signed [18:0] x;
    logic signed [18:0] y;
  } vector_t;

  // A set direction bit means z was non-negative, so the step turns counterclockwise.
  function automatic vector_t micro_rotate(input vector_t v, input logic direction, input int i);
    vector_t r;
    if (direction) begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
    end else begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
    end
    return r;
  endfunction

  function automatic logic signed [19:0] angle_step(input logic signed [19:0] z, input logic [3:0] i);
    return z[19] ? z + ANGLE[i] : z - ANGLE[i];
  endfunction

  function automatic logic [15:0] round_sat(input logic signed [18:0] value);
    logic signed [18:0] rounded;
    rounded = (value + 19'sd1) >>> 1;
    if (rounded > 19'sd32767) begin
      return 16'h7fff;
    end
    if (rounded < -19'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // quadrant and first directions
  // The angle runs one stage ahead of x and y, so every stage finds its two direction bits
  // in registers instead of behind the sign of an adder.
  logic signed [18:0] in_i;
  logic signed [18:0] in_q;
  logic signed [19:0] in_z;
  logic signed [19:0] in_z1;
  vector_t            stage [9];
  logic [1:0]         direction [8];
  logic signed [19:0] angle [7];
  logic [8:0]         valid_pipe;
  logic [8:0]         stage_clk;
  logic               out_clk;

  // Stage clocks
  // A sample enters every ninth cycle, so each stage is clocked only in the
  // cycle a sample moves into it, and the output register also in the cycle
  // after, when it returns to zero.
  clock_gate u_cg_input (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (stage_clk[0])
  );

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (valid_pipe[8] | out_valid | rst),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  assign in_i  = 19'($signed(in_data[15:0]));
  assign in_q  = 19'($signed(in_data[31:16]));
  assign in_z  = {2'b00, in_theta[17:0]};
  assign in_z1 = angle_step(in_z, 4'd0);

  // Each stage's registers sit in its own block, since the stages have
  // clocks of their own.
  vector_t            stage_in;
  logic [1:0]         direction_in;
  logic signed [19:0] angle_in;

  always_ff @(posedge stage_clk[0]) begin
    case (in_theta[19:18])
      2'd0: begin
        stage_in.x <= in_i;
        stage_in.y <= in_q;
      end
      2'd1: begin
        stage_in.x <= -in_q;
        stage_in.y <= in_i;
      end
      2'd2: begin
        stage_in.x <= -in_i;
        stage_in.y <= -in_q;
      end
      default: begin
        stage_in.x <= in_q;
        stage_in.y <= -in_i;
      end
    endcase
    direction_in <= {!in_z1[19], !in_z[19]};
    angle_in     <= angle_step(in_z1, 4'd1);
  end

  assign stage[0]     = stage_in;
  assign direction[0] = direction_in;
  assign angle[0]     = angle_in;

  // micro-rotations
  for (genvar s = 0; s < 8; s++) begin : g_stage
    clock_gate u_cg (
      .clk         (clk),
      .enable      (valid_pipe[s] | rst),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[s + 1])
    );

    vector_t rotated;

    always_ff @(posedge stage_clk[s + 1]) begin
      rotated <= micro_rotate(micro_rotate(stage[s], direction[s][0], 2 * s), direction[s][1], 2 * s + 1);
    end

    assign stage[s + 1] = rotated;

    if (s < 7) begin : g_angle
      logic signed [19:0] angle_mid;
      logic [1:0]         turn;

      assign angle_mid = angle_step(angle[s], 4'(2 * s + 2));

      always_ff @(posedge stage_clk[s + 1]) begin
        turn <= {!angle_mid[19], !angle[s][19]};
      end

      assign direction[s + 1] = turn;

      if (s < 6) begin : g_next
        logic signed [19:0] remaining;

        always_ff @(posedge stage_clk[s + 1]) begin
          remaining <= angle_step(angle_mid, 4'(2 * s + 3));
        end

        assign angle[s + 1] = remaining;
      end else begin : g_last
        logic unused_angle;

        assign unused_angle = ^angle_mid[18:0];
      end
    end
  end

  // output
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      out_valid  <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[7:0], in_valid};
      out_valid  <= valid_pipe[8];
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_data <= '0;
    end else begin
      out_data <= valid_pipe[8] ? {round_sat(stage[8].y), round_sat(stage[8].x)} : 32'd0;
    end
  end

endmodule
