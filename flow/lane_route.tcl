# Lane routing: global route, detailed route, antenna check and fill
set stage_input 4_clock
source [file dirname [info script]]/load.tcl
set reports $build/reports
file mkdir $reports

# Global route
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

puts "== global route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Repair on global routes
# Only what the routes moved is repaired here. A miss of more than a few ps
# means the stage should be stopped and the placement looked at again.
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
puts "== global route repaired"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antenna.rpt

# Fill
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build/5_route.odb
write_def $build/5_route.def
