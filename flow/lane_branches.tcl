# Late gated branches and memory branches of the lane's tree, then setup and
# hold repair behind it
set stage_input 4_tree
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]

# Memories and memory gates left off the tree
set memory_pins {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} {
      lappend memory_pins $pin
    }
  } elseif {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend memory_pins [$inst findITerm CLK]
    lappend memory_gates $inst
  }
}

# Timing of the bare tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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

proc pin_arrival {iterm} {
  set name [string map {\[ \\[ \] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_max_rise]
}

# Latest register clock pin below a net, through the tree's buffers
proc latest_below {net} {
  set latest -1e30
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $::clock_buffers $master] >= 0} {
      set latest [expr {max($latest, [latest_below [[$inst findITerm Y] getNet]])}]
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set latest [expr {max($latest, [pin_arrival $iterm])}]
    }
  }
  return $latest
}

set branches {}
set register_sum 0.0
set register_count 0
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
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set register_sum [expr {$register_sum + [pin_arrival $iterm]}]
      incr register_count
    }
  }
}
set register_mean [expr {$register_sum / $register_count}]
puts [format "mean ungated register clock %.1f ps over %d registers" $register_mean $register_count]

# The ungated net within reach of a point whose arrival, wire included, comes
# closest to the one wanted
proc pick_branch {x y wanted reach} {
  set best ""
  set best_miss 1e30
  foreach branch $::branches {
    lassign $branch net arrival branch_x branch_y
    set distance [ord::dbu_to_microns [expr {abs($branch_x - $x) + abs($branch_y - $y)}]]
    if {$distance > $reach} {
      continue
    }
    set miss [expr {abs($arrival + $::branch_wire_delay * $distance - $wanted)}]
    if {$miss < $best_miss} {
      set best [list $net $arrival $distance]
      set best_miss $miss
    }
  }
  return $best
}

# Late gated branches
# The tree builder hangs a small gate's clock pin on a leaf net like a
# register, so its registers come the gate and its buffers later than the
# rest. Such a gate moves up the tree to an ungated net that arrives that much
# earlier, near the gate.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $memory_gates $inst] >= 0} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set late [expr {[latest_below [[$inst findITerm GCLK] getNet]] - $register_mean}]
  if {$late < $gate_late_limit} {
    continue
  }
  lassign [$clock_pin getAvgXY] found x y
  set wanted [expr {[pin_arrival $clock_pin] - $late}]
  set pick [pick_branch $x $y $wanted $branch_reach]
  if {$pick eq ""} {
    puts [format "gate %s %.1f ps late, no ungated net within %s um" [$inst getName] $late $branch_reach]
    continue
  }
  lassign $pick net arrival distance
  $clock_pin disconnect
  $clock_pin connect $net
  puts [format "gate %s %.1f ps late, moved below %s, %.1f ps there, %.1f um away" \
    [$inst getName] $late [$net getName] $arrival $distance]
}

# Memory branches
# Each memory clock pin hangs on the ungated tree net, near the pin, whose
# driver's output arrives about $memory_branch_lead ps ahead of the mean
# register, so that the memory comes inside its 60 ps early offset class
# behind its clock gate or, for an ungated memory, a buffer of its own. A
# memory clock pin loads about ten flops' worth, which hung straight on a tree
# net made every register below it late. Picking by arrival replaces the
# earlier two levels above the nearest leaf buffer, since behind the gated
# branches the levels no longer say how early a net is.
set branch_target [expr {$register_mean - $memory_branch_lead}]
foreach pin $memory_pins {
  lassign [$pin getAvgXY] found x y
  set gated [string match ICG* [[[$pin getInst] getMaster] getName]]
  set pick [pick_branch $x $y $branch_target $memory_reach]
  if {$pick eq ""} {
    set pick [pick_branch $x $y $branch_target 1e6]
  }
  lassign $pick best best_arrival best_distance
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
