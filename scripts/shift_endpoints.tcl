# Scan inputs left untimed in shift mode
# A scan flop whose clock stops at a clock gate has no check on its scan
# input, and the timer reads its slack as infinite. Returns the scan input
# count and the untimed ones.
proc untimed_scan_inputs {} {
  set scan_cells [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set scan_inputs [get_pins -of_objects $scan_cells -filter "direction == input && lib_pin_name == SI"]
  set untimed {}
  foreach pin $scan_inputs {
    if {[get_property $pin slack_max] > 1e20} {
      lappend untimed [get_full_name $pin]
    }
  }
  return [list [llength $scan_inputs] [lsort -dictionary $untimed]]
}
