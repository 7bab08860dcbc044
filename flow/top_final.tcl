# Final top: DEF, netlist, parasitics and constraints for sign-off
set stage_input 7_eco
source [file dirname [info script]]/top_load.tcl

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical_masters $build/umnak_mod.v

# ASAP7 has one set of extraction rules, so every corner's SPEF holds the
# same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $build/umnak_mod_$corner.spef
}
write_sdc -digits 3 $build/umnak_mod.sdc
