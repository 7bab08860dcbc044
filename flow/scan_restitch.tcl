# Scan chains stitched again by clock leaf, once the tree is built


proc restitch_fail {text} {
  puts "error: scan restitch: $text"
  exit 1
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock drivers from the flop's leaf up to the port, through buffers,
# inverters and clock gates
proc clock_path {flop} {
  set path {}
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $path]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input A
    } else {
      break
    }
    set path [linsert $path 0 [$driver getName]]
    set net [[$driver findITerm $input] getNet]
  }
  restitch_fail "[$flop getName] has no clock from a port"
}

# The scan input and the scan_out port behind a net, through the buffers and
# inverter pairs of repair
proc scan_loads {net} {
  set flops {}
  set ports {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ports]
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return {}
  }
  lassign [scan_loads [$port getNet]] flops ports
  if {[llength $flops] != 1} {
    return {}
  }
  set chain {}
  set seen [dict create]
  while {1} {
    set flop [lindex $flops 0]
    if {[dict exists $seen [$flop getName]]} {
      restitch_fail "chain $index loops at [$flop getName]"
    }
    dict set seen [$flop getName] 1
    lappend chain $flop
    lassign [scan_loads [[$flop findITerm QN] getNet]] flops ports
    if {"scan_out\[$index\]" in $ports && [llength $flops] == 0} {
      return $chain
    }
    if {[llength $flops] != 1} {
      restitch_fail "chain $index breaks after [$flop getName]"
    }
  }
}

proc flop_xy {flop} {
  set box [$flop getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc centroid {flops} {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    lassign $::restitch_place($flop) x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $flops]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Leaf changes and wire of a chain, in um
proc chain_cost {chain} {
  set changes 0
  set wire 0
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    if {$::restitch_leaf($a) ne $::restitch_leaf($b)} {
      incr changes
    }
    incr wire [hop $::restitch_place($a) $::restitch_place($b)]
  }
  return [list $changes [ord::dbu_to_microns $wire]]
}

# Depth-first walk of the clock tree below a node. At each node the nearest
# child comes next, measured from the last flop taken, so that a leaf's flops
# stay together and sibling leaves follow one another. A fast launcher hops
# instead to the flop of its leaf that lies nearest the long hop away.
proc walk {node last} {
  upvar #0 restitch_children children restitch_flops flops
  set order {}
  set pending {}
  foreach child [dict get $children $node] {
    lappend pending [list node $child [centroid [dict get $flops $child]]]
  }
  if {[dict exists $flops leaf:$node]} {
    foreach flop [dict get $flops leaf:$node] {
      lappend pending [list flop $flop $::restitch_place($flop)]
    }
  }
  while {[llength $pending] > 0} {
    set fast [info exists ::restitch_fast($last)]
    set best 0
    set best_score ""
    set index 0
    foreach item $pending {
      set score [hop $::restitch_place($last) [lindex $item 2]]
      if {$fast} {
        if {[lindex $item 0] eq "flop"} {
          set score [expr {abs($score - $::restitch_long_hop)}]
        } else {
          set score [expr {$score + 1e12}]
        }
      }
      if {$best_score eq "" || $score < $best_score} {
        set best $index
        set best_score $score
      }
      incr index
    }
    lassign [lindex $pending $best] kind name
    set pending [lreplace $pending $best $best]
    if {$kind eq "flop"} {
      lappend order $name
      set last $name
    } else {
      set part [walk $name $last]
      lappend order {*}$part
      set last [lindex $part end]
    }
  }
  return $order
}

proc clock_to_output {flop} {
  set name [string map {\[ \\[ \] \\]} [$flop getName]]
  return [expr {[get_property [get_pins $name/QN] arrival_max_fall] - [get_property [get_pins $name/CLK] arrival_max_rise]}]
}

# The stitch runs inside a proc, so that none of its names meets a variable
# of the stage that sources it.
proc restitch_chains {} {
  global restitch_place restitch_leaf restitch_children restitch_flops restitch_fast restitch_long_hop
  set block [ord::get_db_block]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # Chains as stitched at placement
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
      set chain [trace_chain $index]
      if {[llength $chain] > 0} {
        dict set chains $index $chain
      }
    }
  }
  if {[dict size $chains] == 0} {
    restitch_fail "no chain starts at a scan_in port"
  }

  # Chains by clock
  # The first and last flop of every chain stay, and with them the ports'
  # wiring and each chain's length. Only the flops between them move, and only
  # among chains of the same clock.
  set domains [dict create]
  dict for {index chain} $chains {
    set roots {}
    foreach flop $chain {
      lassign [clock_path $flop] root path
      set restitch_place($flop) [flop_xy $flop]
      set restitch_leaf($flop) [lindex $path end]
      set tree_path($flop) $path
      lappend roots $root
    }
    if {[llength $chain] < 2} {
      restitch_fail "chain $index holds [llength $chain] flop"
    }
    set roots [lsort -unique $roots]
    if {[llength $roots] != 1} {
      restitch_fail "chain $index mixes clocks [join $roots {, }]"
    }
    dict lappend domains [lindex $roots 0] $index
  }

  set old_nets {}
  set total_old 0
  set total_new 0
  dict for {clock indices} $domains {
    set indices [lsort -integer $indices]

    # Clock tree of the moving flops
    set restitch_children [dict create $clock {}]
    set restitch_flops [dict create]
    set inner {}
    foreach index $indices {
      lappend inner {*}[lrange [dict get $chains $index] 1 end-1]
    }
    foreach flop $inner {
      set parent $clock
      foreach node $tree_path($flop) {
        if {![dict exists $restitch_children $node]} {
          dict set restitch_children $node {}
          dict lappend restitch_children $parent $node
        }
        dict lappend restitch_flops $node $flop
        set parent $node
      }
      dict lappend restitch_flops leaf:$parent $flop
    }

    # Fast launchers
    # A flop with a short clock-to-output delay leaves little hold slack at
    # the next scan input, and at the top the 20 ps hold margin on extracted
    # routes buffered most such hops even between flops of one leaf. The
    # quarter of flops with the shortest delay at SS therefore hop about 6 um
    # within their leaf, which adds about 3 ps of wire, rather than to the
    # nearest flop.
    array unset restitch_fast
    set restitch_long_hop [ord::microns_to_dbu 6.0]
    set delays [lsort -real -index 1 [lmap flop $inner {list $flop [clock_to_output $flop]}]]
    set fast_count [expr {[llength $delays] / 4}]
    foreach entry [lrange $delays 0 [expr {$fast_count - 1}]] {
      set restitch_fast([lindex $entry 0]) 1
    }
    if {$fast_count > 0} {
      puts [format "scan restitch %s: %d fast launchers, clock to output up to %.1f ps at SS" \
        $clock $fast_count [lindex $delays [expr {$fast_count - 1}] 1]]
    }

    # Lengths within one flop of each other. At the top the chains' last flops
    # were taken from other chains' stripes, which left chain 32 eight short.
    set total [expr {[llength $inner] + 2 * [llength $indices]}]
    set position 0
    foreach index $indices {
      set length [expr {$total / [llength $indices] + ($position < $total % [llength $indices])}]
      dict set inner_length $index [expr {$length - 2}]
      incr position
    }

    # One walk over the domain, cut into the chains' inner lengths. The pieces
    # go to the chains in the order that keeps the hops from each chain's first
    # flop and to its last flop shortest.
    set start [lindex [dict get $chains [lindex $indices 0]] 0]
    set walked [walk $clock $start]
    if {[llength $walked] != [llength $inner]} {
      restitch_fail "the walk of $clock took [llength $walked] of [llength $inner] flops"
    }
    set best_order $indices
    set best_cost ""
    set permutations [list [list]]
    foreach index $indices {
      set next {}
      foreach partial $permutations {
        for {set at 0} {$at <= [llength $partial]} {incr at} {
          lappend next [linsert $partial $at $index]
        }
      }
      set permutations $next
      if {[llength $permutations] > 5040} {
        set permutations [list $indices]
        break
      }
    }
    foreach permutation $permutations {
      set cost 0
      set offset 0
      foreach index $permutation {
        set chain [dict get $chains $index]
        set length [dict get $inner_length $index]
        if {$length > 0} {
          set cost [expr {$cost + [hop $restitch_place([lindex $chain 0]) $restitch_place([lindex $walked $offset])] \
            + [hop $restitch_place([lindex $walked [expr {$offset + $length - 1}]]) $restitch_place([lindex $chain end])]}]
        }
        incr offset $length
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best_order $permutation
      }
    }

    set offset 0
    foreach index $best_order {
      set chain [dict get $chains $index]
      set length [dict get $inner_length $index]
      set new_chain [concat [lrange $chain 0 0] [lrange $walked $offset [expr {$offset + $length - 1}]] \
        [lrange $chain end end]]
      incr offset $length
      lassign [chain_cost $chain] old_changes old_wire
      lassign [chain_cost $new_chain] new_changes new_wire
      dict set new_chains $index $new_chain

      # Stitch
      foreach previous [lrange $new_chain 0 end-1] flop [lrange $new_chain 1 end] {
        set pin [$flop findITerm SI]
        lappend old_nets [[$pin getNet] getName]
        $pin disconnect
        $pin connect [[$previous findITerm QN] getNet]
      }
      incr total_old $old_changes
      incr total_new $new_changes
      puts [format "scan restitch chain %d on %s: %d flops, %d leaf changes (was %d), %.0f um of hops (was %.0f)" \
        $index $clock [llength $new_chain] $new_changes $old_changes $new_wire $old_wire]
    }
  }

  puts "scan restitch: $total_new leaf changes in [dict size $new_chains] chains, $total_old before"

  # Buffers and inverters of the old hops that now drive nothing
  set removed 0
  set pending [lsort -unique $old_nets]
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "" && [is_repeater $driver]} {
      lappend pending [[[$driver findITerm A] getNet] getName]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "scan restitch: $removed repeaters of the old hops removed"

  # The new chains must trace from their ports as stitched.
  dict for {index chain} $new_chains {
    set traced [trace_chain $index]
    if {$traced ne $chain} {
      restitch_fail "chain $index traces to [llength $traced] flops, not the [llength $chain] stitched"
    }
  }
}

restitch_chains
