# Clock trunk trial of the placed top
# Taps are matched at the slow corner alone.
set corners {ss}
set stage_input 3_place
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]

proc add_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc lane_arrival {lane} {
  return [get_property [get_pins $lane/$::scan_clock] arrival_max_rise]
}

# Sinks
# Lane clock pins and grid banks go to their column's tap, every other sink
# to a logic tap of its region, under a tree of its own.
set clock_port [$block findBTerm $scan_clock]
set clock_net [$clock_port getNet]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {$master eq $lane_master} {
    regexp $lane_pattern [$inst getName] -> number
    set column [expr {$number % 4}]
    lappend tap_sinks($column) $iterm
    lappend lanes($column) [$inst getName]
    lassign [pin_xy $iterm] tap_x($column) pin_y
  } elseif {$master eq $grid_master} {
    regexp $grid_pattern [$inst getName] -> number
    lappend tap_sinks([expr {$number % 4}]) $iterm
  } else {
    lappend logic_sinks $iterm
  }
  $iterm disconnect
}
set columns [lsort -integer [array names tap_x]]
set east_column [lindex $columns end]

set north_bottom 1e9
set south_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    } else {
      set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
}
set center_y [expr {($north_bottom + $south_top) / 2}]

# Trunk
# From the port at the south-west corner north through the west region to
# the center channel, then east along it with a stop at every lane column.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set net [add_buffer trunk_root $clock_root_buffer $port_x 1.0 $clock_net]
set steps [expr {int(ceil(($center_y - 1.0) / $trunk_spacing))}]
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {1.0 + $step * ($center_y - 1.0) / $steps}]
  set net [add_buffer trunk_north$step $trunk_buffer $trunk_x $y $net]
}
set stop_net(west) $net
set x $trunk_x
set index 0
foreach column $columns {
  set gap [expr {$tap_x($column) - $x}]
  set steps [expr {int(ceil($gap / $trunk_spacing))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set next [expr {$x + $step * $gap / $steps}]
    set net [add_buffer trunk_east[incr index] $trunk_buffer $next $center_y $net]
  }
  set x $tap_x($column)
  set stop_net($column) $net
}

# Taps
foreach column $columns {
  set tap_net($column) [add_buffer tap$column $tap_buffer [expr {$tap_x($column) + 2}] $center_y $stop_net($column)]
  foreach iterm $tap_sinks($column) {
    $iterm connect $tap_net($column)
  }
}

# Logic taps, by region
set logic_nets {}
foreach iterm $logic_sinks {
  lassign [pin_xy $iterm] x y
  set region west
  foreach column $columns {
    if {$x > $tap_x($column) - 75} {
      set region $column
    }
  }
  if {![info exists logic_net($region)]} {
    if {$region eq "west"} {
      set tap_location [list [expr {$trunk_x + 3}] $center_y]
    } else {
      set tap_location [list [expr {$tap_x($region) + 4}] $center_y]
    }
    set logic_net($region) [add_buffer logic_tap_$region $tap_buffer {*}$tap_location $stop_net($region)]
    lappend logic_nets [$logic_net($region) getName]
  }
  $iterm connect $logic_net($region)
}
global_connect
detailed_placement
clock_tree_synthesis -clk_nets $logic_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Tap matching
# Every tap but the east-most is padded with buffers at its input until its
# lanes see the east-most tap's latency.
set target 0
foreach column $columns {
  set target [expr {max($target, [lane_arrival [lindex $lanes($column) 0]])}]
}
foreach column $columns {
  set pads 0
  while {[lane_arrival [lindex $lanes($column) 0]] < $target - $tap_tolerance && $pads < $max_pads} {
    incr pads
    insert_buffer -buffer_cell $pad_buffer -load_pins [list tap$column/A] \
      -location [list [expr {$tap_x($column) + 2}] $center_y] \
      -buffer_name pad${column}_$pads -net_name pad${column}_$pads
    estimate_parasitics -placement
  }
  puts [format "tap %s: %d pad buffers, lane clock pin at %.1f ps against %.1f ps" $column $pads [lane_arrival [lindex $lanes($column) 0]] $target]
}
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $build/4_clock.odb
write_def $build/4_clock.def
