# Abstract of the lane for the top: LEF, and a timing view of one corner
# Each corner's view is written in a session of its own, since with several
# corners loaded every view takes the slow clock-to-output. The views come
# from the clock trial, so that the clock pin shows one buffer and the tree's
# latency rather than every flop.
set corners [list $::env(CORNER)]
set stage_input 4_clock
source [file dirname [info script]]/load.tcl
estimate_parasitics -placement

write_timing_model -corner $::env(CORNER) $build/umnak_lane_$::env(CORNER).lib
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/umnak_lane.lef
}
