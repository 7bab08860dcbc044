# Constraints of the flat timing case, both modes alike
set core_period 904.2
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_output_delay -clock core_clk 0 [all_outputs]
