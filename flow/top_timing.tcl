# Timing of a saved top stage in one mode at one corner, as sign-off takes it
set corners [list $::env(CORNER)]
set stage_input $::env(STAGE)
source [file dirname [info script]]/top_load.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# Parasitics
# Routed stages are extracted, the others estimated from the placement.
if {$stage_input in $routed_stages} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

set tree_built [info exists ::clock_tree_built]
set reports $build/reports
file mkdir $reports
set prefix $reports/${stage_input}_${mode}_$corner

puts "== $stage_input $mode $corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -format end -group_path_count 1 -digits 1
report_checks -path_delay min -format end -group_path_count 1 -digits 1

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
puts "limit violations: [llength [regexp -all -inline {\(VIOLATED\)} [exec cat $prefix.limits.rpt]]]"

# Insertion delay and skew of core_clk, the lanes counted to their registers
if {$tree_built} {
  report_clock_latency -clock [all_clocks] -include_internal_latency -digits 1 > $prefix.clock.rpt
  report_clock_skew -setup -include_internal_latency -digits 1 >> $prefix.clock.rpt
  report_clock_skew -hold -include_internal_latency -digits 1 >> $prefix.clock.rpt
  foreach clock {core_clk axi_clk} {
    set early 1e9
    set late 0
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set early [expr {min($early, [get_property $pin arrival_min_rise])}]
      set late [expr {max($late, [get_property $pin arrival_max_rise])}]
    }
    puts [format "%s registers of the top: %.1f to %.1f ps" $clock $early $late]
  }
  set early 1e9
  set late 0
  foreach inst [get_cells -filter "ref_name == $lane_master"] {
    set pin [get_pins [get_full_name $inst]/$core_clock]
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  puts [format "lane clock pins: %.1f to %.1f ps" $early $late]
}
