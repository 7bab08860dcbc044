# Lane shift constraints as release 1.2 first had them, with scan_en held on the port

# core_clk at the tester's rate
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shifting
# Shift mode holds the scan enable and test mode high.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source constraints/umnak_lane.common.sdc
