# Final lane: DEF, netlist, parasitics and constraints for sign-off and the top
set stage_input 6_eco
source [file dirname [info script]]/load.tcl

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_masters $build/umnak_lane.v

# ASAP7 has one set of extraction rules, so every corner's SPEF holds the
# same values. The top reads them by corner name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $build/umnak_lane_$corner.spef
}
write_sdc -digits 3 $build/umnak_lane.sdc
