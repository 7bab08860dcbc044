// Top stand-in: eight lanes on one clock and one scan enable
module umnak_mod (core_clk, test_clk, enable, scan_en, scan_in, scan_out0, scan_out1, scan_out2, scan_out3, scan_out4, scan_out5, scan_out6, scan_out7);
 input core_clk;
 input test_clk;
 input enable;
 input scan_en;
 input scan_in;
 output scan_out0;
 output scan_out1;
 output scan_out2;
 output scan_out3;
 output scan_out4;
 output scan_out5;
 output scan_out6;
 output scan_out7;
 umnak_lane u_lane0 (.core_clk(core_clk), .test_clk(test_clk), .enable(enable), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out0));
 umnak_lane u_lane1 (.core_clk(core_clk), .test_clk(test_clk), .enable(enable), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out1));
 umnak_lane u_lane2 (.core_clk(core_clk), .test_clk(test_clk), .enable(enable), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out2));
 umnak_lane u_lane3 (.core_clk(core_clk), .test_clk(test_clk), .enable(enable), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out3));
 umnak_lane u_lane4 (.core_clk(core_clk), .test_clk(test_clk), .enable(enable), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out4));
 umnak_lane u_lane5 (.core_clk(core_clk), .test_clk(test_clk), .enable(enable), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out5));
 umnak_lane u_lane6 (.core_clk(core_clk), .test_clk(test_clk), .enable(enable), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out6));
 umnak_lane u_lane7 (.core_clk(core_clk), .test_clk(test_clk), .enable(enable), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out7));
endmodule
