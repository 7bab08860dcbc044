module umnak_mod (core_clk,
    sym_start);
 input core_clk;
 input sym_start;

 wire clock_leaf;
 wire next_count;
 wire count;

 BUFx6f_ASAP7_75t_SL clkbuf_leaf_0_core_clk (.A(core_clk),
    .Y(clock_leaf));
 AO32x1_ASAP7_75t_R _2210_ (.A1(sym_start),
    .A2(count),
    .A3(sym_start),
    .B1(count),
    .B2(sym_start),
    .Y(next_count));
 SDFHx1_ASAP7_75t_R \g_out[0].u_fifo.count[0]$_DFF_P_  (.CLK(clock_leaf),
    .D(next_count),
    .QN(count));
endmodule
