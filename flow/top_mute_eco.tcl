# Beam mute ECO on the routed top, with every released cell kept as it is

set stage_input [file rootname [file tail $::env(MUTE_START)]]
source [file dirname [info script]]/top_load.tcl
set out $::env(ECO_DIR)
set reports $out/reports
file mkdir $reports

# The constraints as the start has them
write_sdc -digits 3 $out/umnak_mod.sdc

# Shift paths are timed with the functional ones, as in the top's own repairs.
# Hold has the same 8 ps of uncertainty in both modes, so this also repairs
# the shift-mode hold of the new scan hops.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [get_ports {scan_en scan_mode}]

set db [ord::get_db]
set block [ord::get_db_block]

# Released cells
remove_fillers
set released {}
foreach inst [$block getInsts] {
  lappend released $inst [$inst getPlacementStatus]
  set was_released($inst) 1
}
foreach net [$block getNets] {
  set released_net($net) 1
}
puts "released cells [expr {[llength $released] / 2}], nets [array size released_net]"

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# Registers by their RTL name, without the suffix that synthesis gives them
# and the escapes of the database
foreach inst [$block getInsts] {
  if {[regexp {^([^$]*)\$_[A-Z0-9_]+$} [string map {\\ ""} [$inst getName]] -> name]} {
    set register($name) $inst
  }
}

proc register {name} {
  if {![info exists ::register($name)]} {
    puts "error: no register $name"
    exit 1
  }
  return $::register($name)
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets whose pins change are routed again.
proc touch {net} {
  set ::touched($net) 1
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

# New cells: a cell and the net of its output, named after the cell unless
# another name is given. Verilog keeps cells and nets in one namespace.
proc add_cell {name master pins {output Y} {net_name ""}} {
  set lib [$::db findMaster $master]
  if {$lib eq "NULL"} {
    puts "error: no master $master"
    exit 1
  }
  set inst [odb::dbInst_create $::block $lib $name]
  if {$net_name eq ""} {
    set net_name ${name}_y
  }
  set net [odb::dbNet_create $::block $net_name]
  [$inst findITerm $output] connect $net
  touch $net
  foreach {pin input} $pins {
    [$inst findITerm $pin] connect $input
    touch $input
  }
  lappend ::new_cells $inst
  return $inst
}

proc gate {master name pins} {
  return [output_net [add_cell $name $master $pins]]
}

proc inverted {net name} {
  return [gate INVx1_ASAP7_75t_R $name [list A $net]]
}

proc qn {name} {
  return [[[register $name] findITerm QN] getNet]
}

# The new flops are the scan flop that the released registers use.
proc add_flop {name net_name} {
  set inst [add_cell [string map {[ \\[ ] \\]} $name] SDFHx1_ASAP7_75t_R {} QN $net_name]
  set ::is_flop($inst) 1
  lappend ::new_flops $inst
  return $inst
}

set new_cells {}
set new_flops {}

# Offset 9 decode
# A top access in EXECUTE with op_offset 9 selects the register, as the
# other top registers are selected, and op_write makes it a write.
set literals [list [qn u_regs.state\[1\]] \
  [inverted [qn u_regs.state\[0\]] eco_mute_state_0] \
  [inverted [qn u_regs.op_offset\[0\]] eco_mute_offset_0] \
  [inverted [qn u_regs.op_offset\[3\]] eco_mute_offset_3]]
foreach bit {1 2 4 5 6 7 8 9} {
  lappend literals [qn u_regs.op_offset\[$bit\]]
}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend literals [qn u_regs.op_lanes\[$bit\]]
}
set terms {}
foreach {a b c d} $literals {
  lappend terms [gate AND4x1_ASAP7_75t_R eco_mute_decode_[llength $terms] [list A $a B $b C $c D $d]]
}
set select [gate AND5x1_ASAP7_75t_R eco_mute_select [concat {*}[lmap pin {A B C D E} term $terms {list $pin $term}]]]
set write [gate AND2x2_ASAP7_75t_R eco_mute_write \
  [list A $select B [inverted [qn u_regs.op_write] eco_mute_op_write]]]
set hold [inverted $write eco_mute_hold]

# Mute register and its read back
# The old read mux gave 0 at offset 9, so each of ack_rdata[7:0] only gains
# an OR term. The register's reset pin is joined later, with the others.
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [add_flop u_regs.mute\[$bit\]\$_SDFFE_PP0P_ eco_mute_register_n_$bit]
  set mute_flop($bit) $flop
  set mute_n($bit) [output_net $flop]
  set next [add_cell eco_mute_next_$bit AOI221x1_ASAP7_75t_R \
    [list A1 $write A2 [qn u_regs.op_wdata\[$bit\]] B1 $hold B2 $mute_n($bit)]]
  [$flop findITerm D] connect [output_net $next]
  lappend reset_pins [$next findITerm C]
  set beside($next) $flop

  set mute [inverted $mute_n($bit) eco_mute_true_$bit]
  set data [[register u_regs.ack_rdata\[$bit\]] findITerm D]
  set old [$data getNet]
  set read [gate AO21x1_ASAP7_75t_R eco_mute_read_$bit [list A1 $select A2 $mute B $old]]
  move_pin $data $read
  set anchor($flop) [list [register u_regs.op_wdata\[$bit\]] [register u_regs.ack_rdata\[$bit\]]]
}

proc scan_only {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || ![scan_only [output_net $inst]]} {
      return 0
    }
  }
  return 1
}

# Mute pipes and the words they zero
# The FIFO takes each word bit inverted, from the QN of its stage-1 flop
# through buffers, so the zeroing is an OR with the mute bit on that net.
# Scan inputs stay on the flop's own QN, or the chains would pass the mute.
for {set beam 0} {$beam < 8} {incr beam} {
  set previous $mute_n($beam)
  foreach stage {0 1} {
    set flop [add_flop g_out\[$beam\].u_mute.stage\[$stage\]\$_SDFF_PP0_ eco_mute_pipe_n_${beam}_$stage]
    set gate [add_cell eco_mute_stage_${beam}_$stage NOR2x1_ASAP7_75t_R [list A $previous]]
    set beside($gate) $flop
    [$flop findITerm D] connect [output_net $gate]
    lappend reset_pins [$gate findITerm B]
    set previous [output_net $flop]
    set pipe($beam,$stage) $flop
  }
  set mute_q [inverted $previous eco_mute_q_$beam]

  for {set bit 0} {$bit < 32} {incr bit} {
    set data [qn g_out\[$beam\].u_out_data.stage\[1\]\[$bit\]]
    set loads {}
    foreach iterm [$data getITerms] {
      if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    set zeroed [gate OR2x2_ASAP7_75t_R eco_mute_zero_${beam}_$bit [list A $data B $mute_q]]
    foreach iterm $loads {
      move_pin $iterm $zeroed
    }

    # Scan inputs behind the word's buffers go back on the flop, with any
    # buffer that serves scan inputs alone.
    set nets [list $zeroed]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          move_pin $iterm $data
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          if {[scan_only [output_net $inst]]} {
            move_pin $iterm $data
          } else {
            lappend nets [output_net $inst]
          }
        }
      }
    }
  }
}
# Word 9 in the AXI4-Lite decode
source [file dirname [info script]]/top_mute_axil.tcl
puts "new cells [llength $new_cells], flops [llength $new_flops]"

# Core clock flops
proc clock_port {net} {
  while {$net ne "NULL"} {
    if {[info exists ::port_of($net)]} {
      return $::port_of($net)
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB|CKINV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set core_flops {}
foreach {inst status} $released {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {![info exists port_of($net)]} {
      set port_of($net) [clock_port $net]
    }
    if {$port_of($net) eq $scan_clock} {
      lappend core_flops $inst
    }
  }
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

proc nearest {candidates x y} {
  set best ""
  foreach inst $candidates {
    set far [distance $inst $x $y]
    if {$best eq "" || $far < $best_far} {
      set best $inst
      set best_far $far
    }
  }
  return $best
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set ::placed($inst) 1
}

# Flop places
# A mute register sits between the write data flop and the response flop of
# its bit. Stage 1 sits by the beam's FIFO words, and stage 0 halfway
# between the register and stage 1, each on the place of the released core
# clock flop nearest to that point, so that a clock leaf is at hand.
for {set bit 0} {$bit < 8} {incr bit} {
  set flop $mute_flop($bit)
  lassign [centre $anchor($flop)] x y
  place_at $flop $x $y
}
for {set beam 0} {$beam < 8} {incr beam} {
  set words {}
  foreach {name inst} [array get register g_out\\\[$beam\\\].u_fifo.memory*] {
    lappend words $inst
  }
  lassign [centre $words] x y
  set site [nearest $core_flops $x $y]
  lassign [$site getLocation] x1 y1
  place_at $pipe($beam,1) $x1 $y1

  lassign [$mute_flop($beam) getLocation] x0 y0
  set site [nearest $core_flops [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  place_at $pipe($beam,0) {*}[$site getLocation]
}

# Gate places
# A flop's own input gate sits beside it. Other gates go to the centre of the
# cells they connect on nets of a dozen pins or fewer, since the wide nets
# would pull every gate of a beam into one heap. A few rounds let gates
# between new cells follow those already placed.
foreach {gate flop} [array get beside] {
  place_at $gate {*}[$flop getLocation]
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    if {[info exists is_flop($inst)] || [info exists beside($inst)]} {
      continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
        continue
      }
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell ne $inst && ([$cell isPlaced] || [info exists placed($cell)])} {
          lappend neighbours $cell
        }
      }
    }
    if {[llength $neighbours] > 0} {
      place_at $inst {*}[centre $neighbours]
    }
  }
}
foreach inst $new_cells {
  if {![info exists placed($inst)]} {
    puts "error: [$inst getName] has no placed neighbour"
    exit 1
  }
}

# Reset
# Reset gates take the released leaf of core_rst's tree, of the asserted
# polarity, whose loads lie nearest.
set nets [list [list [qn u_core_reset.rst] 0]]
set reset_nets {}
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net asserted
  set nets [lrange $nets 1 end]
  if {$asserted} {
    lappend reset_nets $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend nets [list [output_net $inst] $asserted]
    } elseif {[regexp {^INV} $master]} {
      lappend nets [list [output_net $inst] [expr {!$asserted}]]
    }
  }
}
set reset_loads {}
foreach net $reset_nets {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend reset_loads [$iterm getInst]
      set reset_of([$iterm getInst]) $net
    }
  }
}
puts "core reset: [llength $reset_nets] nets, [llength $reset_loads] loads"
foreach iterm $reset_pins {
  set load [nearest $reset_loads {*}[[$iterm getInst] getLocation]]
  $iterm connect $reset_of($load)
  touch $reset_of($load)
}

# Clock and scan
# Each new flop takes the clock leaf, scan enable and scan hop of the
# nearest released core_clk flop: it goes into the chain just ahead of that
# flop. The chains invert at every flop, as stitched, so no inverter is needed.
foreach flop $new_flops {
  set next [nearest $core_flops {*}[$flop getLocation]]
  foreach pin {CLK SE} {
    set net [[$next findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  set scan_in [$next findITerm SI]
  set hop [$scan_in getNet]
  [$flop findITerm SI] connect $hop
  move_pin $scan_in [output_net $flop]
  puts "flop [$flop getName]: clock [[[$flop findITerm CLK] getNet] getName], ahead of [$next getName]"
}

# Repair of the new nets
# Released cells are locked and untouchable, and so are the nets that the
# ECO leaves alone, so repairs act on the new logic and its hops alone.
foreach {inst status} $released {
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
set untouched 0
foreach net [array names released_net] {
  if {![info exists touched($net)]} {
    $net setDoNotTouch 1
    incr untouched
  }
}
foreach net [array names touched] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
puts "nets changed or new: [array size touched], left alone: $untouched"

detailed_placement
estimate_parasitics -placement

puts "== placed"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

repair_design
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin $setup_margin
repair_timing -hold -skip_buffer_removal -hold_margin $eco_hold_margin

# Legalize
detailed_placement
check_placement -verbose
foreach {inst status} $released {
  $inst setPlacementStatus $status
}
estimate_parasitics -placement

puts "== repaired"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Route
# New cells and repair buffers bring new nets, and every net whose pins
# changed loses its old wires.
foreach net [$block getNets] {
  $net setDoNotTouch 0
  if {[info exists touched($net)] || ![info exists released_net($net)]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Fill
filler_placement $fill_masters
global_connect
check_placement -verbose

# New cells by kind
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists was_released($inst)] && ![string match FILLER* $master] && ![string match DECAP* $master]} {
    incr added($master)
  }
}
puts "== new cells"
foreach master [lsort [array names added]] {
  puts [format "%-28s %4d" $master $added($master)]
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $physical_masters $out/umnak_mod.v

# Extraction
# ASAP7 has one set of extraction rules, so every corner's SPEF holds the
# same values.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
  write_spef $out/umnak_mod_$corner.spef
}
read_spef $out/umnak_mod_ss.spef

puts "== extracted"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Paths through the new cells alone, setup at SS and hold at FF
set outputs [get_pins -of_objects [get_cells {eco_mute_* u_regs.mute* g_out*.u_mute.*}] -filter "direction == output"]
foreach {delay corner} {max ss min ff} {
  set path [lindex [find_timing_paths -through $outputs -path_delay $delay -corner $corner -sort_by_slack] 0]
  puts [format "ECO paths %s at %s: %.1f ps, %s to %s" $delay $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
