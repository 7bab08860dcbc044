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

# Latest clock arrivals of the top's own registers, its SRAMs and the lanes'
# clock pins
proc late_range {pins} {
  set early 1e9
  set late 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set early [expr {min($early, $arrival)}]
    set late [expr {max($late, $arrival)}]
  }
  return [format "%.1f to %.1f ps" $early $late]
}

if {$tree_built} {
  report_clock_latency -clock [all_clocks] -include_internal_latency -digits 1 > $prefix.clock.rpt
  report_clock_skew -setup -include_internal_latency -digits 1 >> $prefix.clock.rpt
  report_clock_skew -hold -include_internal_latency -digits 1 >> $prefix.clock.rpt
  foreach clock [list $core_clock $axi_clock] {
    set registers {}
    set memories {}
    set lanes {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {$cell eq $lane_master} {
        lappend lanes $pin
      } elseif {[string match fakeram* $cell]} {
        lappend memories $pin
      } else {
        lappend registers $pin
      }
    }
    puts "$clock registers of the top, late: [late_range $registers]"
    if {[llength $memories] > 0} {
      puts "$clock SRAM clock pins, late: [late_range $memories]"
    }
    if {[llength $lanes] > 0} {
      puts "$clock lane clock pins, late: [late_range $lanes]"
    }
  }
}
