# Hold paths of the lanes in one session: flat, in one lane alone, or at the top over the lane's view

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set level $::env(LEVEL)
set results $::env(RESULTS)
set count $::env(COUNT)
file mkdir $results
suppress_msg 1212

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
switch $level {
  flat {
    read_verilog $::env(LANE_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design umnak_mod
    read_spef $::env(TOP_SPEF)
    set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == umnak_lane" *] {get_full_name $cell}]]
    if {[llength $lanes] != 8} {
      puts "ERROR: [llength $lanes] lanes in the top, not 8"
      exit 1
    }
    foreach lane $lanes {
      read_spef -path $lane $::env(LANE_SPEF)
    }
  }
  views {
    read_liberty $::env(LANE_VIEW)
    read_verilog $::env(TOP_NETLIST)
    link_design umnak_mod
    read_spef $::env(TOP_SPEF)
  }
  lane {
    read_verilog $::env(LANE_NETLIST)
    link_design umnak_lane
    read_spef $::env(LANE_SPEF)
  }
  default {
    puts "ERROR: unknown level $level"
    exit 1
  }
}

# Constraints behind a built tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

proc ps {time} {
  format %.2f $time
}

# One line a path: endpoint, startpoint and slack, with its full report beside it
proc record {table reports path_end args} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  puts $table [join [list $end $start [ps [get_property $path_end slack]]] \t]
  with_output_to_variable text {report_checks -path_delay min {*}$args -format full_clock_expanded \
    -fields {input_pin hierarchical_pins} -digits 2}
  puts $reports "@@ $end"
  puts $reports $text
}

set table [open $results/${level}_${mode}_$corner.tsv w]
set reports [open $results/${level}_${mode}_$corner.rpt w]
set found 0

switch $level {
  flat {
    # Worst hold endpoints inside the lanes
    # The eight lanes share one layout, so each endpoint is reported once, in
    # its worst lane, with the lanes where it stands within 0.1 ps of that.
    # Paths that enter a lane from the top are listed apart as well, since
    # the worst ones all start and end in one lane.
    set lane_inputs [get_pins -of_objects [get_cells $lanes] -filter "direction == input"]
    set searches [list \
      $count {} \
      [expr {$count / 2}] [list -through $lane_inputs]]
    set worst {}
    set copies {}
    foreach {wanted through} $searches {
      set ends [find_timing_paths -path_delay min {*}$through -group_path_count 20000 -endpoint_path_count 1 \
        -sort_by_slack]
      set listed 0
      foreach path_end $ends {
        set end [get_full_name [$path_end pin]]
        if {![regexp {^(u_lane\d+)/(.*)$} $end -> lane inner]} {
          continue
        }
        set slack [get_property $path_end slack]
        if {[dict exists $worst $inner]} {
          if {$slack - [dict get $worst $inner] < 0.1 && $lane ni [dict get $copies $inner]} {
            dict lappend copies $inner $lane
          }
          continue
        }
        if {$listed >= $wanted} {
          continue
        }
        dict set worst $inner $slack
        dict set copies $inner $lane
        record $table $reports $path_end {*}$through -to [$path_end pin]
        incr listed
        incr found
      }
      if {$listed < $wanted} {
        puts "ERROR: $listed hold endpoints found in the lanes, not $wanted"
        exit 1
      }
    }
    set lanes [open $results/lanes_${mode}_$corner.tsv w]
    dict for {inner names} $copies {
      puts $lanes "$inner\t[join [lsort -dictionary $names] { }]"
    }
    close $lanes

    # The same boundary pins as the views session, through the flat netlist
    if {[info exists ::env(BOUNDARY)] && [file exists $::env(BOUNDARY)]} {
      set boundary [open $results/boundary_${mode}_$corner.tsv w]
      set boundary_reports [open $results/boundary_${mode}_$corner.rpt w]
      set stream [open $::env(BOUNDARY)]
      foreach line [split [string trim [read $stream]] "\n"] {
        set pin [lindex [split $line \t] 0]
        set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $pin] -group_path_count 1] 0]
        if {$path_end eq ""} {
          puts "ERROR: no hold path through $pin"
          exit 1
        }
        puts -nonewline $boundary "$pin\t"
        record $boundary $boundary_reports $path_end -through [get_pins $pin]
      }
      close $stream
      close $boundary
      close $boundary_reports
    }
  }
  views {
    # Worst hold paths that end at a lane input or start at a lane output
    set ends [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
    set pins [open $results/boundary_pins_${mode}_$corner.tsv w]
    set inputs 0
    set outputs 0
    foreach path_end $ends {
      set end [get_full_name [$path_end pin]]
      set start [get_full_name [get_property $path_end startpoint]]
      if {[regexp {^u_lane\d+/} $end] && $inputs < $count} {
        incr inputs
        puts $pins "$end\tinput"
        set through {}
      } elseif {[regexp {^u_lane\d+/[^/]+$} $start] && $outputs < $count} {
        incr outputs
        puts $pins "$start\toutput"
        set through [list -through [get_pins $start]]
      } else {
        continue
      }
      record $table $reports $path_end {*}$through -to [$path_end pin]
      incr found
    }
    close $pins
  }
  lane {
    # The endpoints of the flat session, in one lane
    set stream [open $::env(ENDPOINTS)]
    foreach line [split [string trim [read $stream]] "\n"] {
      set pin [regsub {^u_lane\d+/} [lindex [split $line \t] 0] {}]
      set path_end [lindex [find_timing_paths -path_delay min -to [get_pins $pin] -group_path_count 1] 0]
      if {$path_end eq ""} {
        puts "ERROR: no hold path to $pin"
        exit 1
      }
      record $table $reports $path_end -to [get_pins $pin]
      incr found
    }
    close $stream
  }
}
close $table
close $reports

puts [format "%s %s %s: %d paths, worst hold %s ps" $level $mode $corner $found [ps [worst_slack -min]]]
if {$found == 0} {
  puts "ERROR: no hold path found"
  exit 1
}
exit 0
