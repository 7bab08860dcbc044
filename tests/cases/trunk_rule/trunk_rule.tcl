# One trunk net from a root buffer to a tap 105 um east and 40 um north, under
# a rule of RULE_WIDTH um on M6 and M7 at twice their spacing
set platform $::env(PLATFORM_DIR)
set out $::env(OUT_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
read_verilog [file dirname [info script]]/trunk_rule.v
link_design trunk_rule

initialize_floorplan -die_area {0 0 120 60} -core_area {2 2 118 58} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
place_pins -hor_layers M4 -ver_layers M5

set block [ord::get_db_block]
foreach {name x y} {root 5 10 tap 110 50 leaf 112 40} {
  set inst [$block findInst $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}
detailed_placement

foreach net {root_clk tap_clk} {
  [$block findNet $net] setSigType CLOCK
}
create_ndr -name trunk -width [list M6:M7 $::env(RULE_WIDTH)] -spacing [list M6:M7 *2]
assign_ndr -ndr trunk -net root_clk

global_route
detailed_route -output_drc $out/drc.rpt
write_def $out/trunk_rule.def
