# Scheduled clock offsets, the paths they serve and the hold buffers of one level at one corner

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set corner $::env(CORNER)

proc fail {text} {
  puts "FAIL skew_tables $::level $::corner: $text"
  exit 1
}

# Inputs
if {$level eq "lane"} {
  set inputs {LANE_NETLIST LANE_SPEF SDC OFFSETS}
} elseif {$level eq "top"} {
  set inputs {TOP_NETLIST LANE_NETLIST TOP_SPEF LANE_SPEF SDC OFFSETS}
} else {
  fail "LEVEL must be lane or top"
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "input $name is missing ([expr {[info exists ::env($name)] ? $::env($name) : "not set"}])"
  }
}

# Scheduled offsets: pattern, offset in ps, reason
set patterns {}
set stream [open $::env(OFFSETS)]
foreach line [split [read $stream] "\n"] {
  set text [string trim [lindex [split $line "#"] 0]]
  if {$text ne ""} {
    lappend patterns [lindex $text 0]
  }
}
close $stream
if {[llength $patterns] == 0} {
  fail "$::env(OFFSETS) lists no offset"
}

# Libraries of this corner alone
# The memories have a typical view only, which every corner reads.
set suffix [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_${suffix}_nldm_211120.lib.gz \
                      INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                      OA_${vt}_${suffix}_nldm_211120.lib.gz \
                      SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                      SEQ_${vt}_${suffix}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Design and parasitics
# The top is timed flat, with every lane read as its netlist and its own SPEF.
read_verilog $::env(LANE_NETLIST)
set lanes {}
if {$level eq "lane"} {
  link_design umnak_lane
  read_spef $::env(LANE_SPEF)
} else {
  read_verilog $::env(TOP_NETLIST)
  link_design umnak_mod
  set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == umnak_lane" *] {get_full_name $cell}]]
  if {[llength $lanes] == 0} {
    fail "the top holds no umnak_lane"
  }
  read_spef $::env(TOP_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}

# Constraints of the functional mode behind a built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

set report [open $::env(REPORT) w]
puts $report "session\t$level\t$corner"

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin] ($value)"
  }
  return $value
}

proc summary {values} {
  set values [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%d\t%.2f\t%.2f\t%.2f" [llength $values] [lindex $values 0] [lindex $values end] $mean]
}

# Lane that an instance lies in, at the top
proc lane_of {name} {
  set slash [string first / $name]
  return [expr {$slash < 0 ? "" : [string range $name 0 $slash-1]}]
}

# Clock pins of this level's own core_clk registers and memories
# A memory under no pattern is held to the skew limit like the registers, and
# is listed with its paths all the same.
set registers {}
set scheduled {}
set memories {}
set lane_registers {}
set matches [dict create]
foreach pattern $patterns {
  dict set matches $pattern 0
}
foreach pin [get_pins [all_registers -clock [get_clocks core_clk] -clock_pins]] {
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  set matched ""
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set matched $pattern
      dict incr matches $pattern
      break
    }
  }
  set lane [lane_of [get_full_name $cell]]
  if {$lane ne ""} {
    dict lappend lane_registers $lane $pin
  } elseif {$matched ne ""} {
    lappend scheduled [list $name $matched $pin]
  } elseif {[get_property $cell is_memory]} {
    lappend memories [list $name $pin]
  } else {
    lappend registers [arrival $pin]
  }
}
if {[llength $registers] == 0} {
  fail "no register is clocked by core_clk"
}
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
puts $report "registers\t[summary $registers]"

# Scheduled pins, and the worst paths out of and into each memory
proc worst_path {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return "none"
  }
  return [format "%.2f\t%s\t%s" [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

foreach pattern $patterns {
  puts $report [format "pattern\t%s\t%d" $pattern [dict get $matches $pattern]]
}
foreach entry [concat [lsort -dictionary -index 0 $scheduled] [lsort -dictionary -index 0 $memories]] {
  if {[llength $entry] == 3} {
    lassign $entry name pattern pin
  } else {
    lassign $entry name pin
    set pattern none
  }
  set instance [get_cells -of_objects $pin]
  set at [arrival $pin]
  set kind [expr {$pattern eq "none" ? "memory" : "scheduled"}]
  puts $report [format "%s\t%s\t%s\t%.2f\t%.2f" $kind $pattern $name $at [expr {$mean - $at}]]
  puts $report "read\t$name\t[worst_path -from $instance -path_delay max]"
  puts $report "write\t$name\t[worst_path -to $instance -path_delay max]"
  puts $report "write_hold\t$name\t[worst_path -to $instance -path_delay min]"
}

# Lane clock pins at the top against the top's own registers
foreach lane $lanes {
  if {![dict exists $lane_registers $lane]} {
    fail "no register of $lane is clocked by core_clk"
  }
  set flops {}
  foreach pin [dict get $lane_registers $lane] {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend flops [arrival $pin]
    }
  }
  puts $report [format "lane\t%s\t%.2f\t%s" $lane [arrival [get_pins $lane/core_clk]] [summary $flops]]
}

# Cell area of this level, without its lanes and memories
set areas {}
set cell_count 0
set cell_area 0.0
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell is_memory]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {![dict exists $areas $master]} {
    dict set areas $master [get_property [get_lib_cells -of_objects $cell] area]
  }
  incr cell_count
  set cell_area [expr {$cell_area + [dict get $areas $master]}]
}
puts $report [format "cells\t%d\t%.3f" $cell_count $cell_area]

# Hold buffers by the pins their chains end on
# Repair names its hold buffers holdN. A chain is followed through every
# buffer, whoever put it there, to the first pin that is not a buffer's.
set register_cells {}
foreach cell [all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
}

proc chain_ends {cell} {
  set ends {}
  set pending [list $cell]
  set seen [dict create [get_full_name $cell] 1]
  while {[llength $pending] > 0} {
    set cell [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set net [get_nets -quiet -of_objects $output]
      if {[llength $net] == 0} {
        continue
      }
      foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
        lappend ends [list port [get_full_name $port]]
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set instance [get_cells -of_objects $load]
        set name [get_full_name $instance]
        if {[get_property $instance is_hierarchical]} {
          lappend ends [list lane $name]
        } elseif {[get_property $instance is_memory]} {
          lappend ends [list memory $name]
        } elseif {[dict exists $::register_cells $name]} {
          set pin [get_property $load lib_pin_name]
          lappend ends [list [expr {$pin eq "SI" ? "scan" : $pin eq "D" ? "data" : "other"}] $name]
        } elseif {[get_property [get_lib_cells -of_objects $instance] is_buffer]} {
          if {![dict exists $seen $name]} {
            dict set seen $name 1
            lappend pending $instance
          }
        } else {
          lappend ends [list other $name]
        }
      }
    }
  }
  return $ends
}

set classes {memory lane port scan data other}
foreach class $classes {
  dict set hold_count $class 0
  dict set hold_area $class 0.0
}
set memory_buffers {}
foreach cell [get_cells hold*] {
  set name [get_full_name $cell]
  if {![regexp {^hold[0-9]+$} $name]} {
    continue
  }
  if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
    fail "$name is named as a hold buffer but is a [get_property $cell ref_name]"
  }
  set ends [chain_ends $cell]
  set kinds [lsort -unique [lmap end $ends {lindex $end 0}]]
  set class other
  foreach candidate $classes {
    if {$candidate in $kinds} {
      set class $candidate
      break
    }
  }
  dict incr hold_count $class
  dict set hold_area $class [expr {[dict get $hold_area $class] + [dict get $areas [get_property $cell ref_name]]}]
  if {$class eq "memory"} {
    foreach memory [lsort -unique [lmap end $ends {expr {[lindex $end 0] eq "memory" ? [lindex $end 1] : [continue]}}]] {
      dict incr memory_buffers $memory
    }
  }
}
foreach class $classes {
  puts $report [format "hold\t%s\t%d\t%.3f" $class [dict get $hold_count $class] [dict get $hold_area $class]]
}
foreach entry [concat $scheduled $memories] {
  set memory [get_full_name [get_cells -of_objects [lindex $entry end]]]
  puts $report [format "memory_hold\t%s\t%d" $memory [expr {[dict exists $memory_buffers $memory] ? [dict get $memory_buffers $memory] : 0}]]
}

puts $report "end"
close $report
exit 0
