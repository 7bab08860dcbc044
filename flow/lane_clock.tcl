# Lane clock tree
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
set memory_gates {}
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
      lappend memory_gates $inst
      $iterm disconnect
      break
    }
  }
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew {*}$clock_tree_options

source [file dirname [info script]]/scan_restitch.tcl

# The memories and their gates stay off the tree here. The next stage hangs
# them on it, reading the tree in a session of its own, since the session that
# builds a tree prices its new nets about 30 ps lower than every later one.
write_db $build/4_tree.odb
