# Top-level constraints shared by both modes

# Board side
# Set TIMING_VIEWS in the environment to leave the driving cell out, as for
# writing timing views.
set_load 10 [all_outputs]
if {![info exists ::env(TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# Ingress on core_clk
set core_outside [at_mean_arrival core_clk]
set ingress_inputs [get_ports s_axis_* -filter "direction == input"]
set_input_delay {*}$core_outside -max 407 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 407 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# AXI4-Lite on axi_clk
set axi_outside [at_mean_arrival axi_clk]
set control_inputs [get_ports s_axil_* -filter "direction == input"]
set control_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$axi_outside -max 994 $control_inputs
set_input_delay {*}$axi_outside -min 0 $control_inputs
set_output_delay {*}$axi_outside -max 994 $control_outputs
set_output_delay {*}$axi_outside -min 0 $control_outputs

# Converter ports
# In functional mode the converter's clock is not balanced with ours, so these
# count from dac_clkN at its pin and take no reference register. In shift mode
# the tester drives every clock and they count from the registers.
foreach n {0 1 2 3 4 5 6 7} {
  if {$converter_from_pin} {
    set converter_outside [list -clock dac_clk$n]
  } else {
    set converter_outside [at_mean_arrival dac_clk$n]
  }
  set converter_outputs [get_ports "dac_data$n* dac_valid$n"]
  set_output_delay {*}$converter_outside -max 3660 $converter_outputs
  set_output_delay {*}$converter_outside -min 0 $converter_outputs
}

# Scan ports
# Chains 0 to 38 run on core_clk, 39 on axi_clk and 40 to 47 on dac_clk0 to
# dac_clk7. Each chain's pins leave a fifth of their clock's period outside.
set core_scan_ports {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_delay [expr {0.2 * $core_period}]
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_ports -filter "direction == input"]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_ports -filter "direction == input"]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_ports -filter "direction == output"]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_ports -filter "direction == output"]

set axi_scan_delay [expr {0.2 * $axi_period}]
set_input_delay {*}$axi_outside -max $axi_scan_delay [get_ports {scan_in[39]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$axi_outside -max $axi_scan_delay [get_ports {scan_out[39]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[39]}]

set dac_scan_delay [expr {0.2 * $dac_period}]
foreach n {0 1 2 3 4 5 6 7} {
  set dac_outside [at_mean_arrival dac_clk$n]
  set chain [expr {40 + $n}]
  set_input_delay {*}$dac_outside -max $dac_scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$dac_outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$dac_outside -max $dac_scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$dac_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Functional mode holds scan_en and scan_mode by case analysis. Shift mode
# holds scan_mode and the scan flops' enable pins, so scan_en is timed from
# this delay to the clock gates' test enables.
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_mode}]

# Asynchronous paths
# Their bounds stay at the functional periods in every mode.
set core_bound 904.2
set axi_bound 1808.4
set dac_bound 8138

# Resets
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
foreach n {0 1 2 3 4 5 6 7} {
  set_input_delay -clock dac_clk$n 0 [get_ports dac_rst_n$n]
}

# core_rst_n is asynchronous. Besides its synchronizer it gates s_axis_tready
# directly, so every path from it gets one core period.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_bound
# An asynchronous reset has no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]

# axi_rst_n is asynchronous. Besides its synchronizers, of axi_clk and of
# core_clk, it gates the AXI4-Lite ready and valid outputs directly, so every
# path from it gets one axi_clk period.
set_max_delay -ignore_clock_latency -from [get_ports axi_rst_n] $axi_bound
# An asynchronous reset has no hold relation to axi_clk.
set_false_path -hold -from [get_ports axi_rst_n]

foreach n {0 1 2 3 4 5 6 7} {
  # dac_rst_nN is asynchronous and reaches only its synchronizer.
  set_max_delay -ignore_clock_latency -from [get_ports dac_rst_n$n] $dac_bound
  # An asynchronous reset has no hold relation to its converter clock.
  set_false_path -hold -from [get_ports dac_rst_n$n]
}

# Output FIFO crossings
# Between core_clk and a converter clock only the output FIFO crosses: its Gray
# pointers, its reset handshake flags and the words that the read side takes
# behind the synchronized write pointer. One core period keeps the pointer bits
# within one write cycle of each other.
foreach n {0 1 2 3 4 5 6 7} {
  # Write pointer, flags and words into the converter domain.
  set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks dac_clk$n] $core_bound
  # Read pointer and flags back into the core domain.
  set_max_delay -ignore_clock_latency -from [get_clocks dac_clk$n] -to [get_clocks core_clk] $core_bound
  # Hold means nothing between unrelated clocks on a synchronized crossing.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dac_clk$n]
  # The same holds for the way back.
  set_false_path -hold -from [get_clocks dac_clk$n] -to [get_clocks core_clk]
}
