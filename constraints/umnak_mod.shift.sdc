# Top level, scan shift mode

# Every clock at the tester's rate
set core_period 10000
set axi_period 10000
set dac_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
foreach n {0 1 2 3 4 5 6 7} {
  create_clock -name dac_clk$n -period $dac_period [get_ports dac_clk$n]
}
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shifting
# Shift mode holds the test mode and every scan flop's scan enable high, and
# leaves scan_en free on the port. A clock gate's test enable is scan_en, and
# OpenSTA passes no clock edge through a gate whose test enable is held high,
# so a case on the port would leave every gated flop untimed there.
set_case_analysis 1 [get_ports scan_mode]
set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
  -filter "direction == input && lib_pin_name == SE"]
if {[llength $scan_enables] > 0} {
  set_case_analysis 1 $scan_enables
}

# Converter ports from the registers
set converter_from_pin 0

source [file join [file dirname [info script]] umnak_mod.common.sdc]
