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

# Register and macro clock pins below a buffer of the tree
proc tree_sinks {inst} {
  set pins {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend pins [$load getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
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
# branch's target. The pads stand in a line a pad step apart, heading away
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
  set more [expr {round(([dict get $branch target] - $arrival) / $step)}]
  set more [expr {max(min($more, $::max_pads - $count), -$count)}]
  for {set pad 0} {$pad < $more} {incr pad} {
    add_pad $name
  }
  for {set pad 0} {$pad > $more} {incr pad -1} {
    remove_pad $name
  }
  if {$more != 0} {
    detailed_placement
    estimate_parasitics -placement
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
# if that is later, and every region root and the axi_clk root is padded to it.
set lane_delay [lane_tree_delay]
set pin_target 0
foreach tap [lsort [lmap inst [$block getInsts] {expr {[string match {tap[0-9]} [$inst getName]] ? $inst : [continue]}}]] {
  set pins [tree_sinks $tap]
  set taps([$tap getName]) $pins
  set pin_target [expr {max($pin_target, [latest $pins])}]
}
set register_target [expr {$pin_target + $lane_delay}]
foreach root [concat [lmap inst [$block getInsts] {expr {[string match region_* [$inst getName]] ? $inst : [continue]}}] \
    [$block findInst axi_root]] {
  set pins [tree_sinks $root]
  set roots([$root getName]) $pins
  set register_target [expr {max($register_target, [latest $pins])}]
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
  } else {
    set place [list $x $y 0 -$pad_step]
  }
  new_branch $name [$inst findITerm A] $roots($name) $register_target $place
}

# Pads on one branch move the others a little, so matching takes a few rounds.
for {set round 0} {$round < 3} {incr round} {
  foreach name $branches {
    match_branch $name
  }
}

global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach name $branches {
  upvar #0 branch_$name branch
  puts [format "branch %-12s %2d pads, %4d sinks, latest at %.1f ps, target %.1f ps" $name \
    [llength [dict get $branch pads]] [llength [dict get $branch pins]] \
    [latest [dict get $branch pins]] [dict get $branch target]]
}
puts [format "lane tree %.1f ps" $lane_delay]

source [file dirname [info script]]/scan_restitch.tcl

write_db $build/4_matched.odb
write_def $build/4_matched.def
