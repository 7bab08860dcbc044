# Top floorplan: outline, lanes, banks, pins, taps and power grid
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl

# Outline
lassign [master_size $lane_master] lane_w lane_h
lassign [master_size $grid_master] grid_w grid_h
lassign [master_size $slot_master] slot_w slot_h
set south_y [snap $channel $macro_grid]
set north_y [snap [expr {2 * $channel + $lane_h}] $macro_grid]
set die_uy [expr {$north_y + $lane_h + $channel}]
set die_ux [expr {$aspect_ratio * $die_uy}]
set bank_column [expr {($die_ux - $west_region - $east_strip) / 4 - $lane_w}]
set bank_rows [expr {$bank_column - $grid_w - $bank_gap - 2 * $macro_halo}]
puts [format "top outline %.3f x %.3f um, lane %.3f x %.3f um, bank column %.3f um, bank rows %.3f um" \
  $die_ux $die_uy $lane_w $lane_h $bank_column $bank_rows]
if {$bank_rows < $min_tapped_row} {
  puts "error: the bank columns leave [format %.2f $bank_rows] um of rows beside the banks"
  exit 1
}
set core_ux [expr {$die_ux - $core_margin}]
set core_uy [expr {$die_uy - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_margin $core_margin $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Lanes and grid banks
# Lanes 0 to 3 stand in the north row and 4 to 7 in the south row, west to
# east. South lanes are mirrored so that every inner edge faces the center
# channel. Each bank column holds the banks of its two lanes, pins east.
foreach lane [instances_of $lane_master] {
  regexp $lane_pattern $lane -> number
  set column [expr {$number % 4}]
  set lane_x [snap [expr {$west_region + $column * ($bank_column + $lane_w) + $bank_column}] $macro_grid]
  if {$number < 4} {
    place_macro -macro_name $lane -location [list $lane_x $north_y] -orientation R0
  } else {
    place_macro -macro_name $lane -location [list $lane_x $south_y] -orientation MX
  }
  set box [[[ord::get_db_block] findInst $lane] getBBox]
  set lane_east($column) [ord::dbu_to_microns [$box xMax]]
}

# A bank stands against the east edge of the lane to its west, or against
# the west region in the first column. Banks are turned so that their clock
# and address pins face the center channel.
foreach bank [instances_of $grid_master] {
  regexp $grid_pattern $bank -> number
  set column [expr {$number % 4}]
  if {$column == 0} {
    set bank_x [snap $west_region $macro_grid]
  } else {
    set bank_x [expr {ceil(($lane_east([expr {$column - 1}]) + $bank_gap) / $macro_grid - 1e-6) * $macro_grid}]
  }
  if {$number < 4} {
    set bank_y [snap [expr {$north_y + $lane_h - $grid_h}] $macro_grid]
    place_macro -macro_name $bank -location [list $bank_x $bank_y] -orientation R180
  } else {
    place_macro -macro_name $bank -location [list $bank_x $south_y] -orientation MY
  }
}

# Slot banks in the west region, either side of the center channel
set slot_x [expr {[snap $core_margin $macro_grid] + $macro_grid}]
set center_y [expr {$die_uy / 2}]
lassign [instances_of $slot_master] slot0 slot1
place_macro -macro_name $slot0 -orientation MY \
  -location [list $slot_x [snap [expr {$center_y + $channel}] $macro_grid]]
place_macro -macro_name $slot1 -orientation MY \
  -location [list $slot_x [snap [expr {$center_y - $channel - $slot_h}] $macro_grid]]

foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-28s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# Pins
# Every pin stands where release 1.1's abstract has it, so that each later top
# is pin-compatible with it. Those places came from release 1.0, whose clocks
# and resets entered at the south-west corner, ingress and AXI4-Lite on the
# west edge clear of the slot banks, each lane's scan ports on the outer edge
# beside that lane, and each converter's ports with its domain's chain on the
# east edge in lane order from the north. The pin placer moved 297 of 633
# pins on the top with the beam mute in its RTL.
source [file dirname [info script]]/top_pins.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source [file dirname [info script]]/top_grid.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
