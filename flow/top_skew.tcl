# Delay matching of the top's clock branches at SS
# This runs in a session of its own, because the session that builds the
# trees prices the new clock nets lower than every later one does.
set corners {ss}
set stage_input 4_clocked
source [file dirname [info script]]/top_load.tcl
set block [ord::get_db_block]

proc latest {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] arrival_max_rise])}]
  }
  return $worst
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Register and macro clock pins below a buffer of the tree, through its
# buffers and clock gates
proc tree_sinks {inst} {
  return [tree_sinks_below [[$inst findITerm Y] getNet]]
}

proc tree_sinks_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pending [[$load findITerm GCLK] getNet]
        }
      } else {
        lappend pins [pin_name $iterm]
      }
    }
  }
  return $pins
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Clock path to the lane's registers, from its timing view: the midpoint of
# the rising earliest-path and latest-path tables, with the late derate. The
# latest path alone, as until release 1.1, put the top's registers 31 ps after
# the lanes' mean once the gated lane's tree spread, and the latest of them
# 2.4 ps past the insertion limit.
proc lane_tree_delay {} {
  set file [open [string map [list %CORNER% ss] $::env(LANE_LIB)]]
  set text [read $file]
  close $file
  set sum 0.0
  set count 0
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $text -> values]} {
      error "no ${kind}_clock_tree_path table in $::env(LANE_LIB)"
    }
    foreach value [split $values ,] {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  return [expr {1.05 * $sum / $count}]
}

# A branch is padded ahead of its root until its latest sink reaches the
# branch's target, and never past it, since a lane clock pin past its target
# adds straight to the insertion delay. The pads stand in a line a pad step apart, heading away
# from the root, so that part of their delay is wire and the branch scales
# between corners more like the trunk.
proc add_pad {name} {
  upvar #0 branch_$name branch
  set block [ord::get_db_block]
  set iterm [dict get $branch root]
  set count [expr {[llength [dict get $branch pads]] + 1}]
  lassign [dict get $branch place] x y dx dy
  set pad [odb::dbInst_create $block [[ord::get_db] findMaster $::pad_buffer] ${name}_pad$count]
  $pad setLocation [ord::microns_to_dbu [expr {$x + $count * $dx}]] [ord::microns_to_dbu [expr {$y + $count * $dy}]]
  $pad setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_pad${count}_clk]
  $output setSigType CLOCK
  [$pad findITerm A] connect [$iterm getNet]
  $iterm disconnect
  [$pad findITerm Y] connect $output
  $iterm connect $output
  dict lappend branch pads ${name}_pad$count
}

proc remove_pad {name} {
  upvar #0 branch_$name branch
  set block [ord::get_db_block]
  set pad [$block findInst [lindex [dict get $branch pads] end]]
  set iterm [dict get $branch root]
  set output [$iterm getNet]
  set input [[$pad findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  $iterm connect $input
  dict set branch pads [lrange [dict get $branch pads] 0 end-1]
}

proc match_branch {name} {
  upvar #0 branch_$name branch
  set arrival [latest [dict get $branch pins]]
  set count [llength [dict get $branch pads]]
  set step $::pad_guess
  if {$count > 0} {
    set step [expr {max(5.0, ($arrival - [dict get $branch start]) / $count)}]
  }
  set more [expr {int(floor(([dict get $branch target] - $arrival) / $step))}]
  set more [expr {max(min($more, $::max_pads - $count), -$count)}]
  for {set pad 0} {$pad < $more} {incr pad} {
    add_pad $name
  }
  for {set pad 0} {$pad > $more} {incr pad -1} {
    remove_pad $name
  }
}

proc new_branch {name root pins target place} {
  upvar #0 branch_$name branch
  set branch [dict create root $root pins $pins target $target place $place pads {} \
    start [latest $pins]]
  lappend ::branches $name
}

# Branches
# Lane taps are matched to the latest lane clock pin. The top's registers
# then aim at that pin plus the lane's own tree, or at the latest region tree
# if that is later. Every region root, gate root and the axi_clk root is
# padded to it, and then each gate, so that the registers and the SRAM clock
# pin behind it land there too.
set lane_delay [lane_tree_delay]
set pin_target 0
foreach tap [lsort [lmap inst [$block getInsts] {expr {[string match {tap[0-9]} [$inst getName]] ? $inst : [continue]}}]] {
  set pins [tree_sinks $tap]
  set taps([$tap getName]) $pins
  set pin_target [expr {max($pin_target, [latest $pins])}]
}
set register_target [expr {$pin_target + $lane_delay}]

# Late gates
# A gate's tree at the top, from its clock pin to its registers, takes 40 to
# 130 ps, and on a leaf of its gate root a costly one comes after the lanes'
# registers. Such a gate moves up its gate root's tree to a net that arrives
# that much earlier, near the gate, and its pads then make up the rest.
proc gate_root_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [[$inst findITerm Y] getNet]
    lassign [$inst getLocation] x y
    lappend nets [list $net [get_property [get_pins [$inst getName]/Y] arrival_max_rise] $x $y]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [$iterm getInst]
      }
    }
  }
  return $nets
}

foreach root [lmap inst [$block getInsts] {expr {[string match gates_* [$inst getName]] ? $inst : [continue]}}] {
  set nets [gate_root_nets $root]
  foreach entry $nets {
    set gate_root_of([[lindex $entry 0] getName]) $nets
  }
}

# Each pass moves the gates still late after the last one, since the pick
# prices the wire to a far net only roughly.
for {set pass 0} {$pass < 3} {incr pass} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set late [expr {[latest [tree_sinks_below [[$inst findITerm GCLK] getNet]]] - $register_target + $gate_margin}]
    if {$late <= 0 || ![info exists gate_root_of([[$clock_pin getNet] getName])]} {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set wanted [expr {[get_property [get_pins [pin_name $clock_pin]] arrival_max_rise] - $late}]
    set best ""
    foreach entry $gate_root_of([[$clock_pin getNet] getName]) {
      lassign $entry net arrival net_x net_y
      set distance [ord::dbu_to_microns [expr {abs($net_x - $x) + abs($net_y - $y)}]]
      set arrival [expr {$arrival + $branch_wire_delay * $distance}]
      if {$best eq "" || ($arrival <= $wanted && ([lindex $best 1] > $wanted || $arrival > [lindex $best 1])) ||
          ($arrival > $wanted && [lindex $best 1] > $wanted && $arrival < [lindex $best 1])} {
        set best [list $net $arrival $distance]
      }
    }
    lassign $best net arrival distance
    if {$net ne [$clock_pin getNet]} {
      $clock_pin disconnect
      $clock_pin connect $net
      incr moved
      puts [format "gate %s %.1f ps late, moved below %s, %.1f ps there with the wire, %.1f um away" \
        [string map {\\ {}} [$inst getName]] $late [$net getName] $arrival $distance]
    }
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

foreach root [concat [lmap inst [$block getInsts] {expr {[regexp {^(region|gates)_} [$inst getName]] ? $inst : [continue]}}] \
    [$block findInst axi_root]] {
  set pins [tree_sinks $root]
  set roots([$root getName]) $pins
  set register_target [expr {max($register_target, [latest $pins])}]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gates([$inst getName]) [tree_sinks_below [[$inst findITerm GCLK] getNet]]
  }
}

set branches {}
foreach name [lsort [array names taps]] {
  set inst [$block findInst $name]
  lassign [location $inst] x y
  new_branch $name [$inst findITerm A] $taps($name) $pin_target [list $x $y -$pad_step 0]
}
foreach name [lsort [array names roots]] {
  set inst [$block findInst $name]
  lassign [location $inst] x y
  if {$name eq "axi_root"} {
    set place [list [expr {$trunk_x + 8}] 2.0 0 $pad_step]
  } elseif {$name eq "gates_axi"} {
    set place [list [expr {$trunk_x + 12}] 2.0 0 $pad_step]
  } elseif {[string match gates_* $name]} {
    set place [list $x $y 0 $pad_step]
  } else {
    set place [list $x $y 0 -$pad_step]
  }
  new_branch $name [$inst findITerm A] $roots($name) $register_target $place
}

# Pads on one branch move the others a little, so matching takes a few rounds.
proc match_round {names} {
  foreach name $names {
    match_branch $name
  }
  detailed_placement
  estimate_parasitics -placement
}

for {set round 0} {$round < 3} {incr round} {
  match_round $branches
}

# Gates are matched once their roots stand, each with pads in a short column
# heading into the die.
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set roots_only $branches
set index 0
foreach name [lsort -dictionary [array names gates]] {
  set inst [$block findInst $name]
  lassign [location $inst] x y
  set step [expr {[lindex [$inst getLocation] 1] < $die_middle ? $gate_pad_step : -$gate_pad_step}]
  new_branch gate[incr index] [$inst findITerm CLK] $gates($name) $register_target [list $x $y 0 $step]
  set gate_name(gate$index) $name
}
set gate_branches [lrange $branches [llength $roots_only] end]
for {set round 0} {$round < 3} {incr round} {
  match_round $gate_branches
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach name $branches {
  upvar #0 branch_$name branch
  set latest_pin ""
  set latest_arrival -1e30
  set earliest_arrival 1e30
  foreach pin [dict get $branch pins] {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    set earliest_arrival [expr {min($earliest_arrival, $arrival)}]
    if {$arrival > $latest_arrival} {
      set latest_arrival $arrival
      set latest_pin $pin
    }
  }
  set label $name
  if {[info exists gate_name($name)]} {
    set label "$name [string map {\\ {}} $gate_name($name)]"
  }
  puts [format "branch %-12s %2d pads, %4d sinks, %.1f to %.1f ps, target %.1f ps" $label \
    [llength [dict get $branch pads]] [llength [dict get $branch pins]] \
    $earliest_arrival $latest_arrival [dict get $branch target]]
}
puts [format "lane tree %.1f ps" $lane_delay]

source [file dirname [info script]]/scan_restitch.tcl

write_db $build/4_matched.odb
write_def $build/4_matched.def
