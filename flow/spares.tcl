# Spare cells for metal-only changes

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# The kit has no two-input mux, so the AO22 stands in for one, with a spare
# inverter on its select.
set spare_mix {nand2 NAND2x1 nor2 NOR2x1 inv_a INVx1 inv_b INVx1 aoi21 AOI21x1
  xor2 XOR2x1 ao22 AO22x1 flop DFFHQNx1}
set spare_vt L

# Free rows
# A cluster must stand clear of every macro and lane with its halo, so that
# legalization only nudges it along its row.
set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list \
      [expr {[$box xMin] / double($micron) - $macro_halo}] [expr {[$box yMin] / double($micron) - $macro_halo}] \
      [expr {[$box xMax] / double($micron) + $macro_halo}] [expr {[$box yMax] / double($micron) + $macro_halo}]]
  }
}

set cluster_width 0.0
foreach {kind cell} $spare_mix {
  set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  set cluster_width [expr {$cluster_width + [$master getWidth] / double($micron)}]
}
set tie_low [$db findMaster TIELOx1_ASAP7_75t_$spare_vt]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_$spare_vt]
set cluster_width [expr {$cluster_width + ([$tie_low getWidth] + [$tie_high getWidth]) / double($micron)}]

proc place_cell {inst x y} {
  $inst setLocation [expr {round($x * $::micron)}] [expr {round($y * $::micron)}]
  $inst setPlacementStatus PLACED
}

# Clusters
# Gates are dont_touch so that repair neither sizes nor removes them. The flop
# stays free, because the tree builder stops at a dont_touch flop. Its clock
# and data are tied low, and it is a plain DFFHQN, so the chain scripts and
# the shift checks never count it.
set index 0
foreach place $spare_places {
  lassign $place x y
  set row [expr {round(($y - [$core yMin] / double($micron)) / $row_height)}]
  set y [expr {[$core yMin] / double($micron) + $row * $row_height}]
  set x_end [expr {$x + $cluster_width}]
  if {$x < [$core xMin] / double($micron) || $x_end > [$core xMax] / double($micron)
      || $y < [$core yMin] / double($micron) || $y + $row_height > [$core yMax] / double($micron)} {
    puts "error: spare cluster at $x $y lies outside the core"
    exit 1
  }
  foreach box $blocked {
    lassign $box left bottom right top
    if {$x < $right && $x_end > $left && $y < $top && $y + $row_height > $bottom} {
      puts "error: spare cluster at $x $y overlaps a macro or its halo"
      exit 1
    }
  }

  set name [format "%s_%02d" $spare_prefix $index]
  set low [odb::dbNet_create $block ${name}_tie_low]
  set high [odb::dbNet_create $block ${name}_tie_high]
  set tie [odb::dbInst_create $block $tie_low ${name}_tielo]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  place_cell $tie $x $y
  set x [expr {$x + [$tie_low getWidth] / double($micron)}]
  set tie [odb::dbInst_create $block $tie_high ${name}_tiehi]
  [$tie findITerm H] connect $high
  $tie setDoNotTouch 1
  place_cell $tie $x $y
  set x [expr {$x + [$tie_high getWidth] / double($micron)}]

  # Low ties take the flop and the OR-like gates, high ties the AND-like
  # ones, so that neither tie drives more than nine inputs.
  foreach {kind cell} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
    set inst [odb::dbInst_create $block $master ${name}_$kind]
    set net [expr {$kind in {nand2 aoi21 ao22} ? $high : $low}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        [$inst findITerm [$mterm getName]] connect $net
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    place_cell $inst $x $y
    set x [expr {$x + [$master getWidth] / double($micron)}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  incr index
}
global_connect
puts "spare clusters: $index, [expr {$index * ([llength $spare_mix] / 2 + 2)}] cells"
