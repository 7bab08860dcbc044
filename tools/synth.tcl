# Synthesis of one level at the slow corner
#   gatesyn tools/synth.tcl TOP OUT_DIR SDC SOURCES..

lassign $argv top out sdc
set sources [lrange $argv 3 end]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
}
file mkdir $out

# Slow-corner cells
# LVT is read first, so it sets the units and gives the flops. SLVT must never
# come first, or every flop would be SLVT.
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ_${vt}_SS_nldm_220123.lib
                 INVBUF_${vt}_SS_nldm_220122.lib.gz
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz
                 AO_${vt}_SS_nldm_211120.lib.gz
                 OA_${vt}_SS_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}

# SRAMs last
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The top reads the lane's own timing view once the layout has written one.
if {$top eq "umnak_mod" && [info exists ::env(LANE_LIB)] && [file exists $::env(LANE_LIB)]} {
  read_liberty $::env(LANE_LIB)
}

# Barred cells
# Flops without a scan twin (DFFHQx4, DFFLQx4, the set/reset flop) are barred
# so that layout can swap every flop for SDFH or SDFL. Flops and latches come
# from LVT alone.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  DFF*_75t_R DFF*_75t_SL DHL*_75t_R DHL*_75t_SL DLL*_75t_R DLL*_75t_SL
}

# Wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_128x64} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Registers
# Sign-off's RTL check pairs registers by name, so none is dropped, joined or
# stored inverted, even where it is constant or equal to another from reset.
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$top eq "umnak_lane"} {
  set_reset_inputs rst_n
} else {
  set_reset_inputs {core_rst_n axi_rst_n dac_rst_n0 dac_rst_n1 dac_rst_n2 dac_rst_n3
                    dac_rst_n4 dac_rst_n5 dac_rst_n6 dac_rst_n7}
}

# Design
# The top keeps each lane as an instance of the hardened block.
set boxes {}
if {$top eq "umnak_mod"} {
  set boxes [list -blackbox umnak_lane]
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, as sign-off times
# them, so the clock tree's depth must not be charged to the port paths.
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/synth.v
