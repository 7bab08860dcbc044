# Top placement with scan chains
set stage_input 2_scan
source [file dirname [info script]]/load.tcl

# scan_en and scan_mode are freed here, so that repair buffers them like any
# other net and times the shift paths along with the functional ones. Their
# own paths are false here. At sign-off the functional mode holds both, and the
# shift mode holds scan_mode and the scan flops' enable pins and times scan_en
# from the port to the clock gates' test enables.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
source [file dirname [info script]]/top_scan.tcl
global_placement -incremental -timing_driven -density $place_density

# Spare cells
source [file dirname [info script]]/spares.tcl

# Repair
estimate_parasitics -placement
set_max_fanout $scan_en_fanout [get_ports {scan_en scan_mode}]
repair_design

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin

# Port buffers
# They go in after the first setup repair, which would take some of them out
# again. Every later repair keeps its buffers.
buffer_ports
estimate_parasitics -placement
repair_design

# Legalization
detailed_placement
improve_placement
check_placement -verbose

write_db $build/3_placed.odb
write_verilog $build/3_placed.v
write_def $build/3_placed.def
