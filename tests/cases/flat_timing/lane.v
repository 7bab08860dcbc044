// Lane stand-in whose capture flop is clocked late enough to break hold
module umnak_lane (core_clk, rst_n, out_valid);
 input core_clk;
 input rst_n;
 output out_valid;
 wire launch_q;
 wire clock_1;
 wire clock_2;
 wire clock_3;
 wire clock_4;
 wire clock_5;
 wire clock_6;
 wire clock_7;
 wire clock_8;
 DFFHQNx1_ASAP7_75t_L launch (.CLK(core_clk), .D(rst_n), .QN(launch_q));
 BUFx2_ASAP7_75t_R delay_1 (.A(core_clk), .Y(clock_1));
 BUFx2_ASAP7_75t_R delay_2 (.A(clock_1), .Y(clock_2));
 BUFx2_ASAP7_75t_R delay_3 (.A(clock_2), .Y(clock_3));
 BUFx2_ASAP7_75t_R delay_4 (.A(clock_3), .Y(clock_4));
 BUFx2_ASAP7_75t_R delay_5 (.A(clock_4), .Y(clock_5));
 BUFx2_ASAP7_75t_R delay_6 (.A(clock_5), .Y(clock_6));
 BUFx2_ASAP7_75t_R delay_7 (.A(clock_6), .Y(clock_7));
 BUFx2_ASAP7_75t_R delay_8 (.A(clock_7), .Y(clock_8));
 DFFHQNx1_ASAP7_75t_L capture (.CLK(clock_8), .D(launch_q), .QN(out_valid));
endmodule
