# Timing of a saved stage in one mode, slow corner for setup and fast for hold
set stage_input $::env(STAGE)
source [file dirname [info script]]/load.tcl
estimate_parasitics -placement

set mode $::env(MODE)
set reports $build/reports
file mkdir $reports
set prefix $reports/${stage_input}_$mode

# Both corners are loaded, so setup figures come from ss and hold from
# whichever corner is worse.
puts "== $stage_input $mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -corner ss -format end -group_path_count 1 -digits 1
report_checks -path_delay min -corner ff -format end -group_path_count 1 -digits 1

report_checks -path_delay max -corner ss -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $prefix.hold.rpt
report_check_types -max_slew -max_capacitance -violators > $prefix.limits.rpt
