# Setup and hold of one mode and corner under one set of constraints
source [file dirname [info script]]/handoff_load.tcl
source [file dirname [info script]]/shift_endpoints.tcl

constrain $::env(SDC)

puts "== constraints $::env(SDC)"
report_worst_slack -max -digits 4
report_tns -max -digits 4
report_worst_slack -min -digits 4
report_tns -min -digits 4

# Port paths, where the reference pins act
proc worst_slack {side ports} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$ports] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return $worst
}
foreach side {max min} {
  puts "input slack $side [worst_slack $side [list -from [all_inputs -no_clocks]]]"
  puts "output slack $side [worst_slack $side [list -to [all_outputs]]]"
}

# Shift mode must clock every scan flop
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
  lassign [untimed_scan_inputs] scan_count untimed
  puts "untimed scan inputs [llength $untimed] of $scan_count [lrange $untimed 0 2]"
}
