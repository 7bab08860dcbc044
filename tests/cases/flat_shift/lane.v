// Lane stand-in: a scan chain of two flops, the second on a clock that the
// constraints do not define
module umnak_lane (core_clk, test_clk, enable, scan_en, scan_in, scan_out);
 input core_clk;
 input test_clk;
 input enable;
 input scan_en;
 input scan_in;
 output scan_out;
 wire chain_1;
 SDFHx1_ASAP7_75t_R first (.CLK(core_clk), .D(enable), .SE(scan_en), .SI(scan_in), .QN(chain_1));
 SDFHx1_ASAP7_75t_R second (.CLK(test_clk), .D(enable), .SE(scan_en), .SI(chain_1), .QN(scan_out));
endmodule
