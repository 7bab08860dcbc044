# Placement: global placement, scan chains, repair and legalization
source [file dirname [info script]]/$::env(LEVEL)_settings.tcl
set stage_input $place_input
source [file dirname [info script]]/load.tcl

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains
if {$scan_chains > 0} {
  source [file dirname [info script]]/scan_stitch.tcl
  global_placement -incremental -timing_driven -density $place_density
}

# Spare cells
source [file dirname [info script]]/spares.tcl

# Repair
# scan_en reaches every flop, so it is given a fanout limit of its own and
# repair_design builds its buffer tree.
estimate_parasitics -placement
if {$scan_chains > 0} {
  set_max_fanout $scan_en_fanout [get_ports scan_en]
}
repair_design -case_ports

# Port buffers
# Every switching input gets a buffer of its own, so that no port meets logic
# directly. The scan_en tree is built first, so it hangs below its buffer.
# buffer_ports skips an input under case analysis, and scan_en switches in
# shift mode, so its functional case is lifted around it.
if {$scan_chains > 0} {
  unset_case_analysis [get_ports scan_en]
}
buffer_ports -inputs
if {$scan_chains > 0} {
  set_case_analysis 0 [get_ports scan_en]
}

# Slew repair leaves long nets on chains of small buffers, so setup is
# repaired once here, ahead of the clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Legalization
detailed_placement
improve_placement
check_placement -verbose

write_db $build/3_place.odb
write_verilog $build/3_place.v
write_def $build/3_place.def
