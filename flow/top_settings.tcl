# Top level settings

# Floorplan
# The die is a 2:1 rectangle, two lane heights and three channels tall. The
# bank columns take what is left of its width after the lanes, the west
# region and the east strip.
set aspect_ratio 2.0
set channel 12.0
set west_region 50.0
set east_strip 20.0
set core_margin 0.54
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_grid 0.048
set lane_master umnak_lane
set grid_master fakeram_256x128
set slot_master fakeram7_128x64
set macro_masters [list $grid_master $slot_master]
set lane_pattern {^u_lane([0-7])$}
set grid_pattern {u_grid([0-7])}

# A bank column keeps 14 um of tapped rows between the bank's pins and the lane
# beside it, so the halos here are kept to 1 um.
set macro_halo 1.0
# A bank keeps a small gap to the lane on its west. Both abstracts block M4 up
# to their edges, and closer than this the two blocks break the M4 spacing.
set bank_gap 0.2
set min_tapped_row 14.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set min_layer M2
set max_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Port reference
# Tightening of the s_axis_tready budget, to cover the earlier reference of
# flat timing
set flat_reference_margin 100

# Power grid
set grid_pin_layer M9
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.92
set mesh_spacing 1.205
set mesh_pitch 6.25
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Placement
set place_input 1_floorplan
set place_density 0.55
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
set scan_chains 0

# Spare cells
# West end of each cluster (um): the west region clear of the slot banks and
# the trunk, each bank column beside its two banks and between them, both
# ends of the three channels, and the east strip beside each lane's FIFO.
set spare_prefix spare
set spare_places {
  {22 40} {22 100} {22 240} {22 300}
  {70 50} {57 130} {57 210} {70 290}
  {223 50} {210 130} {210 210} {223 290}
  {376 50} {363 130} {363 210} {376 290}
  {529 50} {516 130} {516 210} {529 290}
  {55 6} {55 170} {55 334} {650 6} {650 170} {650 334}
  {668 25} {668 60} {668 100} {668 140} {668 200} {668 240} {668 280} {668 315}
}

# Clock trunk
set scan_clock core_clk
set clock_wire_rc {-layers {M6 M7}}
set trunk_x 40.0
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_spacing 150.0
set clock_latency_budget 300
set tap_buffer BUFx12f_ASAP7_75t_SL
set pad_buffer BUFx4f_ASAP7_75t_SL
set tap_tolerance 8.0
set max_pads 40
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 30

# Scan
# Each chain takes the flops of one clock. The core chains share that
# domain's flops in vertical stripes of equal count.
set scan_chain_plan {
  core_clk {32 33 34 35 36 37 38}
  axi_clk {39}
  dac_clk0 {40} dac_clk1 {41} dac_clk2 {42} dac_clk3 {43}
  dac_clk4 {44} dac_clk5 {45} dac_clk6 {46} dac_clk7 {47}
}
set synchronizer_first_stages {*sync.stage1*}
set scan_en_fanout 16

# Clock trees
set core_clock core_clk
set axi_clock axi_clk
set trunk_layers {M6 M7}
set trunk_rule trunk_double
set tree_max_skew 25
set pad_step 10.0
set pad_guess 25.0

# Gated branches
set memory_gate_cell ICGx8DC_ASAP7_75t_SL
set memory_gate_clearance 1.0
set gate_root_offset 4.0
set gate_pad_step 2.0
set gate_margin 5
set branch_wire_delay 0.25

# Repair and routing
# Hold keeps 15 ps in hand before routing and 20 ps on extracted routes. Flat
# timing read the input ports' hold 14 ps worse than the ECO's own view, as
# it takes the mean clock arrival from another register.
set routed_stages {6_routed 7_eco final}
set hold_margin 15
set setup_margin 10
# The channels are the only way east and west, and at the usual 0.25 global
# routing saw them 2,500 tracks short where the router had room to spare.
set route_adjustments {M2-M7 0.1}
set fill_masters {}
foreach vt {R L SL} {
  foreach fill {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${fill}_ASAP7_75t_$vt
  }
}
set physical_masters {TAPCELL_* FILLER* DECAP*}
set eco_hold_margin 20
