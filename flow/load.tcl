# Libraries, design and constraints shared by every stage

set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build $::env(BUILD_DIR)
source [file dirname [info script]]/${level}_settings.tcl

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [lsort -unique $macro_masters] {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "top"} {
  read_lef $::env(LANE_LEF)
}

# Timing views at the slow and fast corners
if {![info exists corners]} {
  set corners {ss ff}
}
define_corners {*}$corners
foreach corner $corners {
  set suffix [string toupper $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${suffix}_nldm_211120.lib.gz \
                        INVBUF_${vt}_${suffix}_nldm_220122.lib.gz \
                        OA_${vt}_${suffix}_nldm_211120.lib.gz \
                        SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz \
                        SEQ_${vt}_${suffix}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$group
    }
  }
  # The memories have a typical view only, so both corners read it.
  foreach macro [lsort -unique $macro_masters] {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {$level eq "top"} {
    read_liberty -corner $corner [string map [list %CORNER% $corner] $::env(LANE_LIB)]
  }
}

# Design
if {[info exists stage_input]} {
  read_db $build/$stage_input.odb
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock {*}$clock_wire_rc
set_dont_use $dont_use

# Behind a clock tree the port budgets count from the mean clock arrival, so
# the constraints are read again once the tree is timed.
if {[info exists stage_input] && $stage_input in {4_clock 5_route 6_eco final}} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

# Shift mode in a repair session
# OpenSTA passes no clock edge through a clock gate whose test enable is held
# high, so shift holds the flops' scan enables and the test mode only, and
# leaves the gates' test enables free. The gates then pass every edge.
proc shift_case {value} {
  set scan_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] \
    -filter "direction == input && lib_pin_name == SE"]
  if {$value} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 $scan_pins
  } else {
    unset_case_analysis $scan_pins
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
  }
}
