# Clock latency and skew of the clock trial at one corner
set corners [list $::env(CORNER)]
set stage_input 4_clock
source [file dirname [info script]]/load.tcl
if {$level eq "lane"} {
  } else {
  }
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports
set corner $::env(CORNER)
report_clock_latency -clock $scan_clock -digits 1 > $reports/4_clock_$corner.rpt
report_clock_skew -clock $scan_clock -digits 1 >> $reports/4_clock_$corner.rpt
report_clock_skew -hold -clock $scan_clock -digits 1 >> $reports/4_clock_$corner.rpt
report_clock_latency -clock $scan_clock -digits 1
report_clock_skew -clock $scan_clock -digits 1

# The top's budget counts to each lane's clock pin.
if {$level eq "top"} {
  set earliest 1e9
  set latest 0
  foreach inst [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] getName] eq $lane_master ? [$inst getName] : [continue]}}]] {
    set arrival [get_property [get_pins $inst/$scan_clock] arrival_max_rise]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    puts [format "%s %-8s %6.1f ps" $corner $inst $arrival]
  }
  puts [format "lane clock pins at %s: %.1f to %.1f ps, spread %.1f ps, budget %s ps" \
    $corner $earliest $latest [expr {$latest - $earliest}] $clock_latency_budget]
}
