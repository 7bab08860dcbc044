# Lane clock tree, then setup and hold repair behind it
set stage_input 3_place
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]

# Memory clock pins
# The tree builder would put the memories on a separate macro tree, so their
# clock pins come off the net now and join the register tree afterwards. A
# memory behind its own clock gate leaves with the gate, which then stands
# beside the memory's clock pin. The gate drives the memory's 25 fF clock pin
# alone, so it is the kit's strongest: the synthesized size gave 160 ps of
# slew and 70 ps of delay at SS.
set clock_net [[$block findBTerm $scan_clock] getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst isBlock]} {
    lappend memory_pins $iterm
    $iterm disconnect
    continue
  }
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[$load getInst] isBlock] && [$load isInputSignal]} {
      $inst swapMaster [[ord::get_db] findMaster $memory_gate_cell]
      lassign [$load getAvgXY] found x y
      set box [[$load getInst] getBBox]
      set width [[$inst getMaster] getWidth]
      set clearance [ord::microns_to_dbu $memory_gate_clearance]
      if {$x < ([$box xMin] + [$box xMax]) / 2} {
        set gate_x [expr {[$box xMin] - $clearance - $width}]
      } else {
        set gate_x [expr {[$box xMax] + $clearance}]
      }
      $inst setLocation $gate_x [expr {$y - [[$inst getMaster] getHeight] / 2}]
      lappend memory_pins $iterm
      $iterm disconnect
      break
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew {*}$clock_tree_options

# Memory branches
# Each memory clock pin hangs on the ungated tree net, near the pin, whose
# driver's output arrives about $memory_branch_lead ps ahead of the mean
# register, so that the memory comes inside its 60 ps early offset class
# behind its clock gate or, for an ungated memory, a buffer of its own. A
# memory clock pin loads about ten flops' worth, which hung straight on a tree
# net made every register below it late. Picking by arrival replaces the
# earlier two levels above the nearest leaf buffer, since behind the gated
# branches the levels no longer say how early a net is.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_sum 0.0
set register_count 0
foreach clock_pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $clock_pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival > -1e6 && $arrival < 1e6} {
    set register_sum [expr {$register_sum + $arrival}]
    incr register_count
  }
}
set register_mean [expr {$register_sum / $register_count}]
set branch_target [expr {$register_mean - $memory_branch_lead}]
puts [format "mean register clock %.1f ps, memory branches at %.1f ps" $register_mean $branch_target]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[lsearch -exact $::clock_buffers [[$inst getMaster] getName]] >= 0} {
        return $inst
      }
      return ""
    }
  }
  return ""
}

# A net is ungated if buffers alone lead from it to the clock port.
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set branches {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {![ungated $net]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  lappend branches [list $net $arrival {*}[$inst getLocation]]
}

foreach pin $memory_pins {
  lassign [$pin getAvgXY] found x y
  set gated [string match ICG* [[[$pin getInst] getMaster] getName]]
  set best ""
  set best_cost 1e30
  foreach branch $branches {
    lassign $branch net arrival branch_x branch_y
    set distance [ord::dbu_to_microns [expr {abs($branch_x - $x) + abs($branch_y - $y)}]]
    set late [expr {$arrival + $memory_wire_delay * $distance - $branch_target}]
    set cost [expr {abs($late) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  $pin connect $best
  set memory [[$pin getInst] getName]
  if {!$gated} {
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list $memory/[[$pin getMTerm] getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name memory_clock -net_name memory_clock
  }
  puts [format "memory clock %s below %s, %.1f ps there, %.1f um away" \
    $memory [$best getName] $best_arrival $best_distance]
}

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Latency and skew of the bare tree
set reports $build/reports
file mkdir $reports
foreach corner {ss ff} {
  puts "== clock $corner"
  report_clock_latency -corner $corner -digits 1
  report_clock_skew -corner $corner -digits 1
  report_clock_skew -hold -corner $corner -digits 1
}

# Setup and hold, functional mode
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold, shift mode
# Shift uses the same edges and hold uncertainty as the functional mode, so
# holding scan_en and scan_mode high here gives its hold paths without a
# second session. Neighbours in a chain on different branches are the risk.
shift_case 1
estimate_parasitics -placement
puts "== shift hold before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin
shift_case 0
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "== clock stage func"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 20 -digits 1 > $reports/4_clock_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 20 -digits 1 > $reports/4_clock_hold.rpt
shift_case 1
puts "== clock stage shift hold"
report_worst_slack -min -digits 1
shift_case 0

write_db $build/4_clock.odb
write_def $build/4_clock.def
