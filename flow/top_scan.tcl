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
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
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

dict for {clock chains} $scan_chain_plan {
  if {![info exists flops($clock)]} {
    puts "error: no flop is clocked by $clock"
    exit 1
  }
  set sorted [lsort -integer -index 1 $flops($clock)]
  set total [llength $sorted]
  set count [llength $chains]

  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set stripe [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set middle [expr {[llength $stripe] / 2}]
    set order [concat \
      [lsort -integer -index 2 [lrange $stripe 0 [expr {$middle - 1}]]] \
      [lsort -integer -decreasing -index 2 [lrange $stripe $middle end]]]
    set order [lmap item $order {lindex $item 0}]

    # A chain never ends on a synchronizer's first stage, which would then
    # drive a port, nor on a flop that already drives one.
    for {set end [expr {[llength $order] - 1}]} {$end > 0} {incr end -1} {
      set candidate [lindex $order $end]
      set blocked [expr {[llength [[[$candidate findITerm QN] getNet] getBTerms]] > 0}]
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
    puts "scan chain $chain: [llength $order] flops on $clock"
  }
}
