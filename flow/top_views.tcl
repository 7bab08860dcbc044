# Hand-off views of the top: LEF, and a timing view of one corner
# Each corner's view is written in a session of its own, since with several
# corners loaded every view takes the slow clock-to-output.
set corners [list $::env(CORNER)]
set stage_input final
source [file dirname [info script]]/top_load.tcl
read_spef $build/umnak_mod_$::env(CORNER).spef

write_timing_model -corner $::env(CORNER) $build/umnak_mod_$::env(CORNER).lib
if {$::env(CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/umnak_mod.lef
}
