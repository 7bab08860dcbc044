# Top level, functional mode

# core_clk and axi_clk
# axi_clk comes from the same synthesizer at half the rate, edge-aligned, so
# the two are timed together.
set core_period 904.2
set axi_period 1808.4
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_uncertainty -setup 27.2 [get_clocks core_clk]
set_clock_uncertainty -setup 54.3 [get_clocks axi_clk]

# Converter clocks
set dac_period 8138
foreach n {0 1 2 3 4 5 6 7} {
  create_clock -name dac_clk$n -period $dac_period [get_ports dac_clk$n]
}
set_clock_uncertainty -setup 244.2 [get_clocks dac_clk*]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan off
# Scan is off in functional mode, with its enable and test mode held low.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Converter ports from the clock pin
set converter_from_pin 1

source [file join [file dirname [info script]] umnak_mod.common.sdc]
