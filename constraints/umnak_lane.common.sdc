# Lane constraints shared by both modes

# Board side
# Timing views of the lane are written without the driving cell, so that the
# top does not count it twice. Set TIMING_VIEWS in the environment for that.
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

# Ports
# Every lane port is registered next to its pin and gets at most 30% of the
# period inside the lane, so the outside keeps 70%.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set port_delay [expr {ceil(0.7 * $core_period)}]
set lane_inputs [all_inputs -no_clocks]
set lane_outputs [all_outputs]
set_input_delay {*}$core_outside -max $port_delay $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max $port_delay $lane_outputs
set_output_delay {*}$core_outside -min 0 $lane_outputs
