# Word 9 joins the core registers in the AXI4-Lite decode
#
# Sourced by the beam mute ECO where it adds cells, and uses its procs
# (register, qn, gate, move_pin, output_net). In the released netlist the
# range compare of words 4 to 8 is a single AND5 whose output only feeds the
# OR3 that forms core_access with the lane and broadcast windows. We OR the
# word 9 decode into that one pin, so every use of core_access follows and no
# released cell changes.

proc axil_fail {message} {
  puts "error: $message"
  exit 1
}

proc axil_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc axil_reads {inst net} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getNet] eq $net} {
      return 1
    }
  }
  return 0
}

# The access_addr flops give QN only, so each net is the complement of its bit.
foreach bit {2 3 4 5 6 7 8 9 10 11} {
  set address_n($bit) [qn u_axil.access_addr\[$bit\]]
}

# Top window
# The one cell that reads the QN of access_addr[11:8] directly gives
# access_addr[15:8] == 0.
set found {}
foreach iterm [axil_loads $address_n(8)] {
  set inst [$iterm getInst]
  if {[axil_reads $inst $address_n(9)] && [axil_reads $inst $address_n(10)] \
        && [axil_reads $inst $address_n(11)]} {
    lappend found $inst
  }
}
if {[llength [lsort -unique $found]] != 1} {
  axil_fail "top window: [llength $found] candidates"
}
set top_window [output_net [lindex $found 0]]

# Old range compare
# Words 4 to 8 need access_addr[7:6] == 0, and only the compare reads both
# of those QN nets beside the top window.
set found {}
foreach iterm [axil_loads $top_window] {
  set inst [$iterm getInst]
  if {[axil_reads $inst $address_n(6)] && [axil_reads $inst $address_n(7)]} {
    lappend found $inst
  }
}
if {[llength [lsort -unique $found]] != 1} {
  axil_fail "core register compare: [llength $found] candidates"
}
set core_register [output_net [lindex $found 0]]
set core_register_loads [axil_loads $core_register]
if {[llength $core_register_loads] != 1} {
  axil_fail "core register net has [llength $core_register_loads] loads, expected the core_access OR alone"
}

# Word 9 decode
# Bits 7:2 must read 001001: bits 2 and 5 set come from a NOR of their QN
# nets, bits 3, 4, 6 and 7 clear are their QN nets as they are.
set word_low [gate NOR2x1_ASAP7_75t_R eco_mute_axil_word_low \
  [list A $address_n(2) B $address_n(5)]]
set word_high [gate AND5x1_ASAP7_75t_R eco_mute_axil_word_high \
  [list A $top_window B $address_n(3) C $address_n(4) D $address_n(6) E $address_n(7)]]
set core_register_new [gate AO21x1_ASAP7_75t_R eco_mute_axil_register \
  [list A1 $word_low A2 $word_high B $core_register]]
move_pin [lindex $core_register_loads 0] $core_register_new
puts "axil decode: [$core_register getName] now reaches [[[lindex $core_register_loads 0] getInst] getName] through eco_mute_axil_register"
