# Lane partition settings

# Floorplan
set die_width 119.35
set die_height 152.3
set core_margin 0.54
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_grid 0.048
set buffer_master fakeram_256x128
set twiddle_master fakeram7_256x32
set coef_master fakeram7_128x64
set macro_masters [list $buffer_master $twiddle_master $coef_master]

# Cell rows on the west side of the back-to-back buffer pair, which face the
# feed writer. Taps need at least 14 um of row beside a macro.
set west_strip 24.0
set macro_halo 2.0
set stack_gap 1.0
set min_tapped_row 14.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set min_layer M2
set max_layer M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Power grid
set grid_pin_layer M6
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4

# Placement
set place_input 2_scan
set place_density 0.62
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}

# Spare cells
# West end of each cluster (um): the west strip, the logic column between the
# facing buffers, then three rows across the south band.
set spare_prefix spare
set spare_places {
  {10 75} {10 95} {10 115} {10 135}
  {66 80} {86 80} {66 110} {86 110} {66 140} {86 140}
  {14 10} {36 10} {58 10} {80 10} {102 10}
  {20 35} {44 35} {68 35} {90 35}
  {30 58} {60 58}
}

# Scan
set scan_chains 4
set scan_clock core_clk
set synchronizer_first_stages {}
set scan_en_fanout 16

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set memory_clock_buffer BUFx6f_ASAP7_75t_SL
set memory_branch_lead 45
set branch_wire_delay 0.25
set branch_reach 40
set memory_reach 100
set gate_late_limit 10
set memory_gate_cell ICGx8DC_ASAP7_75t_SL
set memory_gate_clearance 1.0
set clock_wire_rc {-layer M5}
set clock_latency_budget 245
set clock_max_skew 30
set clock_tree_options {}

# Repair behind the tree
# Hold keeps 8 ps in hand, since flat timing at the top reads a block's hold
# a few ps worse than the block alone.
set setup_margin 10
set hold_margin 8

# Routing
set route_adjustments {M2-M6 0.25}
set route_setup_margin 5
set fill_masters {}
foreach vt {R L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${fill}_ASAP7_75t_$vt
  }
}
set physical_masters {TAPCELL_* FILLER* DECAP*}

# ECO
set eco_hold_margin 4
