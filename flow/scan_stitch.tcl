# Scan chains, stitched by location after the first global placement

set block [ord::get_db_block]

proc clock_source {net} {
  # Follow the clock back through buffers, inverters and clock gates to its port.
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

# Flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ne $scan_clock} {
    puts "error: [$inst getName] is clocked from '$clock', not $scan_clock"
    exit 1
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# Each chain takes a vertical stripe, up its west half and down its east half,
# so that it starts and ends near the inner edge where the scan pins are.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last [expr {($chain + 1) * $total / $scan_chains - 1}]
  set stripe [lrange $flops $first $last]
  set middle [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]]
  set order [lmap item $order {lindex $item 0}]

  # The chain must not end on a synchronizer's first stage, nor on a flop
  # that already drives a port.
  for {set end [expr {[llength $order] - 1}]} {$end > 0} {incr end -1} {
    set candidate [lindex $order $end]
    set output [[$candidate findITerm QN] getNet]
    set blocked [expr {[llength [$output getBTerms]] > 0}]
    foreach pattern $synchronizer_first_stages {
      if {[string match $pattern [$candidate getName]]} {
        set blocked 1
      }
    }
    if {!$blocked} {
      break
    }
  }
  set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

  # Stitch
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The port's constant driver from synthesis goes.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    if {[llength [$old getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old
      }
    }
  }
  $scan_out connect $previous
  puts "scan chain $chain: [llength $order] flops"
}
