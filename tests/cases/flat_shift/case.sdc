# Shift constraints of the case, which clock core_clk only
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports {enable scan_in}]
set_output_delay -clock core_clk 0 [all_outputs]
