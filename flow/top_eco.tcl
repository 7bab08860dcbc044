# ECO of the routed top on extracted parasitics
set stage_input 6_routed
source [file dirname [info script]]/top_load.tcl
set reports $build/reports
file mkdir $reports

unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]

# The routes are timed through a SPEF, as flat timing reads them. That counts
# the coupling to neighbours as load, about a third more wire capacitance on
# the long channel nets than the extraction hands the timer directly.
proc extract_and_count {title} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::build/7_eco_view.spef
  read_spef $::build/7_eco_view.spef
  puts "== $title"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  puts "limit violations $limits"
  set late [expr {[sta::worst_slack -max] < $::eco_setup_margin}]
  set early [expr {[sta::worst_slack -min] < $::eco_hold_margin}]
  return [expr {$late || $early || $limits > 0}]
}

# Repair only what the extracted routes still miss. The sign-off's extraction
# read the worst port path of the routed top 9.6 ps slower than this SPEF, so
# setup is repaired to a margin.
set eco_setup_margin 15
if {[extract_and_count "routed"]} {
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $eco_setup_margin
  repair_timing -hold -skip_buffer_removal -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  # A route that the router leaves open after its rounds is routed again from
  # where it stopped, up to twice.
  for {set pass 1} {$pass <= 2 && [file size $reports/7_eco_drc.rpt] > 0} {incr pass} {
    detailed_route -output_drc $reports/7_eco_drc.rpt -verbose 1
  }
  filler_placement $fill_masters
  global_connect
  check_placement -verbose
  extract_and_count "after the ECO"
}

write_db $build/7_eco.odb
write_def $build/7_eco.def
