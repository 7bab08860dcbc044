# Top routing: global route, repair on the global routes, detailed route and fill
set stage_input 5_repaired
source [file dirname [info script]]/top_load.tcl
set reports $build/reports
file mkdir $reports

unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]

# Global route
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/6_routed_congestion.rpt -verbose
estimate_parasitics -global_routing

puts "== global route"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 0
repair_timing -hold -skip_buffer_removal -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing

puts "== global route repaired"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Detailed route
detailed_route -output_drc $reports/6_routed_drc.rpt -verbose 1

# Fill
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $build/6_routed.odb
write_def $build/6_routed.def
