# Project constraints of one mode and corner, evaluated on the final layout and written back as applied
source [file dirname [info script]]/handoff_load.tcl

constrain $::env(SDC)
write_sdc -no_timestamp -digits 4 $::env(APPLIED)
