# ECO of the routed lane on extracted parasitics
set stage_input 5_route
source [file dirname [info script]]/load.tcl
set reports $build/reports
file mkdir $reports

proc extract_and_count {title} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  puts "== $title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  shift_case 1
  puts "shift hold"
  report_worst_slack -min -digits 1
  shift_case 0
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "limit violations $limits"
  set late [expr {[sta::worst_slack -max] < 0}]
  set early [expr {[sta::worst_slack -min] < 0}]
  return [expr {$late || $early || $limits > 0}]
}

# Repair only what the extracted routes still miss
if {[extract_and_count "routed"]} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_timing -hold -hold_margin $eco_hold_margin
  shift_case 1
  repair_timing -hold -hold_margin $eco_hold_margin
  shift_case 0
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  extract_and_count "after the ECO"
}

report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/6_eco_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $reports/6_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_eco_limits.rpt

write_db $build/6_eco.odb
write_def $build/6_eco.def
