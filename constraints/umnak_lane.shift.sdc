# Lane, scan shift mode

# core_clk at the tester's rate
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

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

source [file join [file dirname [info script]] umnak_lane.common.sdc]
