# Lane, functional mode

# core_clk
set core_period 904.2
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan off
# Scan is off in functional mode, with its enable and test mode held low.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source [file join [file dirname [info script]] umnak_lane.common.sdc]
