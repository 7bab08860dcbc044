# Top clock trees: the core_clk trunk and its taps, the region trees, axi_clk
# and the converter clocks
set corners {ss}
set stage_input 3_placed
source [file dirname [info script]]/top_load.tcl
source [file dirname [info script]]/query.tcl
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

# Placement of the lanes and the channels
set north_bottom 1e9
set south_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    regexp $lane_pattern [$inst getName] -> number
    set box [$inst getBBox]
    set column [expr {$number % 4}]
    set lane_west($column) [ord::dbu_to_microns [$box xMin]]
    set lane_east($column) [ord::dbu_to_microns [$box xMax]]
    if {$number < 4} {
      set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
    } else {
      set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
    }
  }
}
set center_y [expr {($north_bottom + $south_top) / 2}]
set columns [lsort -integer [array names lane_west]]
set east_column [lindex $columns end]
set die_ux [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc region_of {x} {
  if {$x < $::west_region} {
    return west
  }
  if {$x > $::lane_east($::east_column)} {
    return east
  }
  set found [lindex $::columns 0]
  foreach column $::columns {
    if {$x >= $::lane_west($column) - $::bank_column_width} {
      set found $column
    }
  }
  return $found
}
set bank_column_width [expr {$lane_west(1) - $lane_east(0)}]

# SRAM clock gates
# Each SRAM's gate drives its 25 fF clock pin alone, so it takes the kit's
# strongest gate and stands beside the pin in the bank column.
set clock_port [$block findBTerm $core_clock]
set clock_net [$clock_port getNet]
set memory_gates 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$load getInst] isBlock] && [$load isInputSignal]} {
      $inst swapMaster [[ord::get_db] findMaster $memory_gate_cell]
      lassign [$load getAvgXY] found x y
      set box [[$load getInst] getBBox]
      set clearance [ord::microns_to_dbu $memory_gate_clearance]
      if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set gate_x [expr {[$box xMin] - $clearance - [[$inst getMaster] getWidth]}]
      } else {
        set gate_x [expr {[$box xMax] + $clearance}]
      }
      $inst setLocation $gate_x [expr {$y - [[$inst getMaster] getHeight] / 2}]
      incr memory_gates
      break
    }
  }
}

# Sinks of core_clk
# Lane clock pins hang on their column's tap. Every other sink goes to the
# tree of its region: the west region, a bank column with its channel stretch,
# or the east strip. Clock gates go to a gate root of their region.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $lane_master} {
    regexp $lane_pattern [$inst getName] -> number
    set column [expr {$number % 4}]
    lappend tap_sinks($column) $iterm
    lappend lane_pins($column) [$inst getName]/$core_clock
    lassign [pin_xy $iterm] tap_x($column)
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lassign [pin_xy $iterm] x y
    lappend gate_sinks([region_of $x]) $iterm
  } else {
    lassign [pin_xy $iterm] x y
    lappend region_sinks([region_of $x]) $iterm
  }
  $iterm disconnect
}

# Trunk
# North from the port through the west region to the center channel, then
# east along the channel with a stop at each lane column and one at the east
# strip.
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set net [add_buffer trunk_root $clock_root_buffer $port_x 1.0 $clock_net]
lappend trunk_nets $net
set steps [expr {int(ceil(($center_y - 1.0) / $trunk_spacing))}]
for {set step 1} {$step <= $steps} {incr step} {
  set y [expr {1.0 + $step * ($center_y - 1.0) / $steps}]
  set net [add_buffer trunk_north$step $trunk_buffer $trunk_x $y $net]
  lappend trunk_nets $net
}
set stop_net(west) $net
set stop_x(west) $trunk_x

set east_x [expr {($lane_east($east_column) + $die_ux) / 2}]
set x $trunk_x
set index 0
foreach stop [concat $columns east] {
  set target [expr {$stop eq "east" ? $east_x : $tap_x($stop)}]
  set gap [expr {$target - $x}]
  set steps [expr {int(ceil($gap / $trunk_spacing))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set next [expr {$x + $step * $gap / $steps}]
    set net [add_buffer trunk_east[incr index] $trunk_buffer $next $center_y $net]
    lappend trunk_nets $net
  }
  set x $target
  set stop_net($stop) $net
  set stop_x($stop) $target
}

# Lane taps
foreach column $columns {
  set tap_net($column) [add_buffer tap$column $tap_buffer [expr {$tap_x($column) + 2}] $center_y $stop_net($column)]
  foreach iterm $tap_sinks($column) {
    $iterm connect $tap_net($column)
  }
}

# Region roots, each at the middle of its region on the center channel
proc root_x {region} {
  if {$region eq "west"} {
    return [expr {$::west_region / 2}]
  } elseif {$region eq "east"} {
    return $::east_x
  }
  return [expr {$::lane_west($region) - $::bank_column_width / 2}]
}

set tree_nets {}
foreach region [array names region_sinks] {
  set region_net($region) [add_buffer region_$region $clock_root_buffer [root_x $region] $center_y $stop_net($region)]
  foreach iterm $region_sinks($region) {
    $iterm connect $region_net($region)
  }
  lappend tree_nets [$region_net($region) getName]
}

# Gate roots
# The gates of a region hang on a root of their own, fed from the trunk stop
# before the region's own and standing at that stop, so that the trunk sees
# one more buffer input and no long wire. A gated branch costs more than the
# region's free tree at the top, so a gate on a free net would come late
# wherever it hung. Each gate is padded to its target in the matching stage.
set previous west
foreach stop [concat $columns east] {
  set feed($stop) $previous
  set previous $stop
}
set feed(west) west
foreach region [array names gate_sinks] {
  set net [add_buffer gates_$region $clock_root_buffer [expr {$stop_x($feed($region)) + $gate_root_offset}] \
    $center_y $stop_net($feed($region))]
  foreach iterm $gate_sinks($region) {
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
}

# axi_clk gets a root buffer at its port, so that it can be padded ahead of
# its tree like the core regions.
set axi_port [$block findBTerm $axi_clock]
set axi_net [$axi_port getNet]
set axi_sinks [$axi_net getITerms]
foreach iterm $axi_sinks {
  $iterm disconnect
}
set axi_box [[lindex [$axi_port getBPins] 0] getBBox]
set axi_root_net [add_buffer axi_root $clock_root_buffer [ord::dbu_to_microns [$axi_box xMin]] 1.0 $axi_net]
set axi_gates {}
foreach iterm $axi_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend axi_gates $iterm
  } else {
    $iterm connect $axi_root_net
  }
}
lappend tree_nets [$axi_root_net getName]
if {[llength $axi_gates] > 0} {
  set net [add_buffer gates_axi $clock_root_buffer [expr {[ord::dbu_to_microns [$axi_box xMin]] + $gate_root_offset}] \
    1.0 $axi_net]
  foreach iterm $axi_gates {
    $iterm connect $net
  }
  lappend tree_nets [$net getName]
}

# Converter clocks from their east-edge ports
for {set lane 0} {$lane < 8} {incr lane} {
  lappend tree_nets [[[$block findBTerm dac_clk$lane] getNet] getName]
}

# Gated nets
# A gate's output gets a tree only if it is listed.
set gate_count 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    incr gate_count
  }
}
puts "clock gates: $gate_count, $memory_gates of them on SRAMs"

# The trunk runs on the top layers at twice the spacing and at 0.16 um, the
# first width above double that M6 and M7 allow. Their width table lists
# 0.032, 0.16, 0.288 and up, and the router drew a 0.064 um rule at the
# default width.
create_ndr -name $trunk_rule -width [list [join $trunk_layers :] 0.16] -spacing [list [join $trunk_layers :] *2]
foreach net $trunk_nets {
  assign_ndr -ndr $trunk_rule -net [$net getName]
}
foreach column $columns {
  assign_ndr -ndr $trunk_rule -net [$tap_net($column) getName]
}

global_connect
detailed_placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $tree_max_skew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

global_connect
detailed_placement
check_placement -verbose

write_db $build/4_clocked.odb
write_def $build/4_clocked.def
