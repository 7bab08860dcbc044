# Timing view of one final layout at one corner, on the sign-off parasitics
# Each corner is written in a session of its own, since with several corners
# loaded every view takes the slow clock-to-output.
set corners [list $::env(CORNER)]
set stage_input final
if {$::env(LEVEL) eq "top"} {
  source [file dirname [info script]]/../flow/top_load.tcl
} else {
  source [file dirname [info script]]/../flow/load.tcl
}
read_spef $::env(SPEF)

write_timing_model -corner $::env(CORNER) $::env(LIBERTY)
