# Lane clock tree, then setup and hold repair behind it
set stage_input 3_place
source [file dirname [info script]]/load.tcl
set block [ord::get_db_block]

# Memory clock pins
# The tree builder would put the memories on a separate macro tree, so their
# clock pins come off the net now and join the register tree afterwards.
set clock_net [[$block findBTerm $scan_clock] getNet]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] isBlock]} {
    lappend memory_pins $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew

# Each memory clock pin gets a buffer of its own, fed from the tree
# $memory_clock_levels levels above the nearest leaf buffer, so that the
# memories come a little early, inside their 60 ps offset class. A memory
# clock pin loads about ten flops' worth, which hung straight on a tree net
# made every register below it late.
set leaves {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      set feed [[$inst findITerm A] getNet]
      for {set level 1} {$level < $memory_clock_levels} {incr level} {
        foreach driver [$feed getITerms] {
          if {[$driver isOutputSignal]} {
            set feed [[[$driver getInst] findITerm A] getNet]
            break
          }
        }
      }
      lappend leaves [list $feed {*}[$inst getLocation]]
      break
    }
  }
}
foreach pin $memory_pins {
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  set memory [[$pin getInst] getName]
  insert_buffer -buffer_cell $memory_clock_buffer -load_pins [list $memory/[[$pin getMTerm] getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name memory_clock -net_name memory_clock
  puts [format "memory clock %s below %s, %.1f um from its leaf buffer" \
    $memory [$best getName] [ord::dbu_to_microns $best_distance]]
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
set_case_analysis 1 [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
puts "== shift hold before repair"
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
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
set_case_analysis 1 [get_ports {scan_en scan_mode}]
puts "== clock stage shift hold"
report_worst_slack -min -digits 1
set_case_analysis 0 [get_ports {scan_en scan_mode}]

write_db $build/4_clock.odb
write_def $build/4_clock.def
