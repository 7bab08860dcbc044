# Top repair behind the clock tree: setup and hold at both corners
set stage_input 4_matched
source [file dirname [info script]]/top_load.tcl

# Shift paths are repaired with the functional ones, as at placement.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]
estimate_parasitics -placement

puts "== behind the tree"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin
repair_timing -hold -skip_buffer_removal -hold_margin $hold_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "== repaired"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

write_db $build/5_repaired.odb
write_def $build/5_repaired.def
