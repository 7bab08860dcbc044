// Top stand-in: eight lanes on one clock
module umnak_mod (core_clk, core_rst_n, dac_valid0, dac_valid1, dac_valid2, dac_valid3, dac_valid4, dac_valid5, dac_valid6, dac_valid7);
 input core_clk;
 input core_rst_n;
 output dac_valid0;
 output dac_valid1;
 output dac_valid2;
 output dac_valid3;
 output dac_valid4;
 output dac_valid5;
 output dac_valid6;
 output dac_valid7;
 umnak_lane u_lane0 (.core_clk(core_clk), .rst_n(core_rst_n), .out_valid(dac_valid0));
 umnak_lane u_lane1 (.core_clk(core_clk), .rst_n(core_rst_n), .out_valid(dac_valid1));
 umnak_lane u_lane2 (.core_clk(core_clk), .rst_n(core_rst_n), .out_valid(dac_valid2));
 umnak_lane u_lane3 (.core_clk(core_clk), .rst_n(core_rst_n), .out_valid(dac_valid3));
 umnak_lane u_lane4 (.core_clk(core_clk), .rst_n(core_rst_n), .out_valid(dac_valid4));
 umnak_lane u_lane5 (.core_clk(core_clk), .rst_n(core_rst_n), .out_valid(dac_valid5));
 umnak_lane u_lane6 (.core_clk(core_clk), .rst_n(core_rst_n), .out_valid(dac_valid6));
 umnak_lane u_lane7 (.core_clk(core_clk), .rst_n(core_rst_n), .out_valid(dac_valid7));
endmodule
