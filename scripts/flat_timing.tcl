# Flat timing of the top with its eight lanes read as netlists, one corner and mode a session

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set results $::env(RESULTS)
file mkdir $results
set failed 0

proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    set ::failed 1
  }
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

# Both levels as netlists
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design umnak_mod

set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == umnak_lane" *] {get_full_name $cell}]]
if {[llength $lanes] != 8} {
  verdict 0 "flat_timing $mode $corner: [llength $lanes] lanes in the top, not 8"
  exit 1
}

# Parasitics: the top's own, and the lane's once for each instance
read_spef $::env(TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(LANE_SPEF)
}

# Constraints of the mode, behind a built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Every driver that has a load must carry extracted parasitics, or the
# figures below mean little. Tie cells and unread outputs may have no wire.
set report $results/annotation_${mode}_$corner.rpt
report_parasitic_annotation -report_unannotated > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
set counted 0
set unannotated {}
foreach line $lines {
  set name [string trim $line]
  if {[regexp {^Found \d+} $name]} {
    incr counted
    continue
  }
  if {$name eq ""} {
    continue
  }
  set ports [get_ports -quiet $name]
  set pins [get_pins -quiet $name]
  if {[llength $ports] > 0} {
    set net [get_nets -quiet -of_objects $ports]
  } else {
    set net [get_nets -quiet -of_objects $pins]
  }
  # A spare cell's output is a pin on no net at all, with nothing to load it.
  if {[llength $net] == 0 && [llength $pins] > 0} {
    continue
  }
  if {[llength $net] == 0} {
    verdict 0 "flat_timing $mode $corner: driver $name from the annotation report was not found"
    continue
  }
  set pins [get_pins -quiet -of_objects $net]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pins] > 1 || [llength $outputs] > 0} {
    lappend unannotated $name
  }
}
if {$counted != 2} {
  verdict 0 "flat_timing $mode $corner: the parasitic annotation report was not understood"
}
verdict [expr {[llength $unannotated] == 0}] [string trim [format "flat_timing parasitics %s %s: %d loaded drivers without full parasitics %s" \
  $mode $corner [llength $unannotated] [lrange $unannotated 0 4]]]

# Setup and hold
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  report_checks -path_delay $side -group_path_count 20 -digits 1 > $results/${check}_${mode}_$corner.rpt
  if {$worst > 1e20} {
    verdict 0 "flat_timing $check $mode $corner: no path was timed"
    continue
  }
  verdict [expr {$worst >= 0}] [format "flat_timing %s %s %s: worst slack %+.1f ps, total %.1f ps" \
    $check $mode $corner $worst $total]
}

# Shift mode must clock every scan flop
if {$mode eq "shift"} {
  source [file dirname [info script]]/shift_endpoints.tcl
  lassign [untimed_scan_inputs] scan_count untimed
  verdict [expr {$scan_count > 0 && [llength $untimed] == 0}] [string trim [format \
    "flat_timing endpoints %s %s: %d of %d scan inputs untimed %s" \
    $mode $corner [llength $untimed] $scan_count [lrange $untimed 0 2]]]
}

# Clock arrival at every register and memory clock pin, for the skew check
if {[info exists ::env(ARRIVALS)]} {
  set clock [get_clocks core_clk]
  set stream [open $::env(ARRIVALS) w]
  foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
    puts $stream [format "%s\t%.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }
  close $stream
}

exit $failed
