# Top scan chains, stitched by location after the first global placement

set block [ord::get_db_block]

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops by clock
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $scan_chain_plan $clock]} {
    puts "error: [$inst getName] is clocked from '$clock', which has no chain"
    exit 1
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# A chain never ends on a synchronizer's first stage, which would then drive
# a port, nor on a flop that already drives one.
proc may_end {inst} {
  if {[llength [[[$inst findITerm QN] getNet] getBTerms]] > 0} {
    return 0
  }
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

dict for {clock chains} $scan_chain_plan {
  if {![info exists flops($clock)]} {
    puts "error: no flop is clocked by $clock"
    exit 1
  }
  set sorted [lsort -integer -index 1 $flops($clock)]
  set total [llength $sorted]
  set count [llength $chains]

  # Each chain runs up the west half of its stripe and down the east half.
  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set stripe [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set middle [expr {[llength $stripe] / 2}]
    set order($chain) [lmap item [concat \
      [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]] {lindex $item 0}]
  }

  # Its last flop is the one of the clock nearest its scan_out port, since
  # the port has only four fifths of the period. The way back from the stripe
  # then runs between two flops, which have all of it.
  foreach chain $chains {
    set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
    set port_x [$box xMin]
    set port_y [$box yMin]
    set tail ""
    foreach item $sorted {
      set inst [lindex $item 0]
      if {[info exists taken($inst)] || ![may_end $inst]} {
        continue
      }
      if {$tail eq "" || [distance $inst $port_x $port_y] < [distance $tail $port_x $port_y]} {
        set tail $inst
      }
    }
    set taken($tail) 1
    foreach other $chains {
      set at [lsearch -exact $order($other) $tail]
      if {$at >= 0} {
        set order($other) [lreplace $order($other) $at $at]
      }
    }
    set tails($chain) $tail
  }

  foreach chain $chains {
    set order($chain) [concat $order($chain) [list $tails($chain)]]

    # Stitch
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach flop $order($chain) {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }

    # Synthesis tied the port low; the tie goes once nothing else uses it.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      set ties {}
      set loads 0
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$old getBTerms]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
    $scan_out connect $previous
    puts "scan chain $chain: [llength $order($chain)] flops on $clock, ending on [$tails($chain) getName]"
  }
}
