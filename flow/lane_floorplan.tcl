# Lane floorplan: outline, memories, pins, taps and power grid
source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/query.tcl

# Outline
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set die_ux [expr {$core_width + 2 * $core_margin}]
set die_uy [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
puts [format "lane outline %.3f x %.3f um, core %.3f x %.3f um" $die_ux $die_uy $core_width $core_height]

# Symbol buffers in the north band
# The third buffer stands back to back with the west one and reaches the
# logic column over it on M5 and M6.
lassign [master_size $buffer_master] buffer_w buffer_h
set band_y [snap [expr {$core_uy - $buffer_h}] $macro_grid]
set back_x [snap [expr {$core_lx + $west_strip}] $macro_grid]
set west_x [expr {$back_x + $buffer_w}]
set east_x [snap [expr {$core_ux - $buffer_w}] $macro_grid]
lassign [instances_of $buffer_master] back_buffer west_buffer east_buffer
place_macro -macro_name $back_buffer -location [list $back_x $band_y] -orientation R0 -exact
place_macro -macro_name $west_buffer -location [list $west_x $band_y] -orientation MY -exact
place_macro -macro_name $east_buffer -location [list $east_x $band_y] -orientation R0 -exact
set column_lx [expr {$west_x + $buffer_w}]
set column_ux $east_x

# Twiddle and coefficient memories in the south band
lassign [master_size $twiddle_master] twiddle_w twiddle_h
set twiddle_x [snap $core_lx $macro_grid]
if {$twiddle_x < $core_lx} {
  set twiddle_x [expr {$twiddle_x + $macro_grid}]
}
set twiddle_y [snap [expr {$band_y - $twiddle_h}] $macro_grid]
place_macro -macro_name [instances_of $twiddle_master] \
  -location [list $twiddle_x $twiddle_y] -orientation MY -exact

# The coefficient table stands a little below the east buffer. Abutted, the
# wire into its top pin on M4 ran into the buffer's edge.
lassign [master_size $coef_master] coef_w coef_h
set coef_y [snap [expr {$band_y - $stack_gap - $coef_h}] $macro_grid]
place_macro -macro_name [instances_of $coef_master] \
  -location [list $east_x $coef_y] -orientation R0 -exact

foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro %-40s %-5s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# Pins
# Every pin stands where release 1.0's abstract has it, so that each later
# lane is pin-compatible with it. In release 1.0 the clock pin was placed at
# the middle of the inner (south) edge and the others by the pin placer, the
# feed and parameter pins on the west edge, the output pins on the north edge
# over the logic column, and the control pins on the south edge.
source [file dirname [info script]]/lane_pins.tcl

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
source [file dirname [info script]]/lane_grid.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
