# Scheduled clock offsets of the routed lane at one corner
set corners [list $::env(CORNER)]
set stage_input final
source [file dirname [info script]]/load.tcl
read_spef $build/umnak_lane_$::env(CORNER).spef
set block [ord::get_db_block]

# Register clock pins
set arrivals {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  lappend arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
puts [format "registers %d, clock pins %.1f to %.1f ps, mean %.1f ps" \
  $count [lindex $arrivals 0] [lindex $arrivals end] $mean]

# Hold buffers in a chain that ends on a pin
proc hold_chain {iterm} {
  set count 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match hold* [$driver getName]]} {
      break
    }
    incr count
    set net [[$driver findITerm A] getNet]
  }
  return $count
}

# Memory clock pins against the register mean
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  set arrival [get_property [get_pins $name/clk] arrival_max_rise]
  set buffers 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      incr buffers [hold_chain $iterm]
    }
  }
  puts [format "offset %-32s %s clock pin %6.1f ps, %5.1f ps early, %3d hold buffers at its inputs" \
    $name $::env(CORNER) $arrival [expr {$mean - $arrival}] $buffers]
}
