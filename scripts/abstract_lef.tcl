# Abstract of one final layout
set corners ss
set stage_input final
if {$::env(LEVEL) eq "top"} {
  source [file dirname [info script]]/../flow/top_load.tcl
} else {
  source [file dirname [info script]]/../flow/load.tcl
}

write_abstract_lef -bloat_occupied_layers $::env(LEF)
