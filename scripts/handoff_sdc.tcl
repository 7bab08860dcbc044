# Project constraints of one mode and corner, evaluated on the final layout and written back as applied
source [file dirname [info script]]/handoff_load.tcl

constrain $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(APPLIED)

# Scan enables
# The timer writes a case on a collection as one line for each pin. The
# hand-off file holds the scan flops' enables by this query instead, so the
# pins that it finds here are listed for handoff_sdc.py to compare with the
# cases written above.
set scan_enable_query {get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SE"}
set handle [open $::env(APPLIED).scan_enables w]
puts $handle $scan_enable_query
foreach pin [eval $scan_enable_query] {
  puts $handle [get_full_name $pin]
}
close $handle
