// Two short chains. The second flop of chain 1 has its scan enable tied low,
// so it takes its functional input and chain 1 must fail.
module scan_case (core_clk, scan_en, scan_mode, data, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input scan_mode;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire chain0_1;
 wire chain0_1_buffered;
 wire chain0_2;
 wire chain0_2_inverted;
 wire chain0_3;
 wire chain1_1;
 wire enable_low;

 SDFHx1_ASAP7_75t_L f0 (.CLK(core_clk), .D(data), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_1));
 BUFx2_ASAP7_75t_R b0 (.A(chain0_1), .Y(chain0_1_buffered));
 SDFHx1_ASAP7_75t_SL f1 (.CLK(core_clk), .D(data), .SE(scan_en), .SI(chain0_1_buffered), .QN(chain0_2));
 INVx1_ASAP7_75t_R i0 (.A(chain0_2), .Y(chain0_2_inverted));
 SDFHx2_ASAP7_75t_R f2 (.CLK(core_clk), .D(data), .SE(scan_en), .SI(chain0_2_inverted), .QN(chain0_3));
 assign scan_out[0] = chain0_3;

 TIELOx1_ASAP7_75t_R t0 (.L(enable_low));
 SDFHx1_ASAP7_75t_L g0 (.CLK(core_clk), .D(data), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_1));
 SDFHx1_ASAP7_75t_L g1 (.CLK(core_clk), .D(data), .SE(enable_low), .SI(chain1_1), .QN(scan_out[1]));
endmodule
