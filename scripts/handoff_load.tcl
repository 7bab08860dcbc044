# Final layout of one level with its parasitics, at the corners named in CORNERS

set platform $::env(PLATFORM_DIR)
set corners $::env(CORNERS)
define_corners {*}$corners

# Libraries of each corner
# The memories have a typical view only, which every corner reads.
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
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
  if {[info exists ::env(LANE_LIB)]} {
    read_liberty -corner $corner [string map [list %CORNER% $corner] $::env(LANE_LIB)]
  }
}

# Layout and parasitics
# The final database is written in a newer schema than this timer reads, so
# the layout comes from its DEF.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(LANE_LEF)]} {
  read_lef $::env(LANE_LEF)
}
read_def $::env(DEF)
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner [string map [list %CORNER% $corner] $::env(SPEF)]
  }
}
read_parasitics

# Clock tree
# The port budgets count from the mean clock arrival, which the constraints
# measure only once they know the tree is built.
set ::clock_tree_built 1

# Reads one SDC as the sign-off does: from the project's root, clocks
# propagated, on-chip variation, and the parasitics read again, since a load
# set after the first arrival query is otherwise timed wrongly.
proc constrain {sdc} {
  uplevel #0 [list source $sdc]
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics
}
