module trunk_rule (clk_in, clk_out);
  input clk_in;
  output clk_out;
  wire root_clk;
  wire tap_clk;
  BUFx12f_ASAP7_75t_SL root (.A(clk_in), .Y(root_clk));
  BUFx12f_ASAP7_75t_SL tap (.A(root_clk), .Y(tap_clk));
  BUFx4f_ASAP7_75t_SL leaf (.A(tap_clk), .Y(clk_out));
endmodule
