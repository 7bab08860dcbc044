# Sign-off parasitics of one final layout, read from its DEF
#
# The open extractor with the kit's rules and the platform's via resistances
# gives the same parasitics as the sign-off's own extraction. The layout
# tool's extractor reads the same rules with more capacitance on M2 and M3 and
# less on M6 and M7 (runs/extraction_agreement.rst), so it is not used here.

set platform $::env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(DEF)

# Via resistances
# The technology LEF has none, so each cut layer takes the platform's value,
# given there in kilohms.
set tech [ord::get_db_tech]
set via_rc [open $platform/setRC.tcl]
foreach line [split [read $via_rc] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [$tech findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    puts "via resistance $cut [expr {$kilohms * 1000.0}] ohm"
  }
}
close $via_rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
