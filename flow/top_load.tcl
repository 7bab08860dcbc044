# Top design at a saved stage, with its routing layers and, behind the clock
# tree, propagated clocks
source [file dirname [info script]]/load.tcl

# The trunk nets are priced, and later routed, on the top two signal layers.
set_routing_layers -signal $min_layer-$max_layer -clock [join $trunk_layers -]

# Behind the tree the port budgets count from the mean clock arrival, so the
# constraints are read again once the clocks are propagated.
if {[llength [get_cells -quiet trunk_root]] > 0} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  # Flat timing takes the port reference from a register near the mean arrival
  # of the whole hierarchy, and the lanes' registers bring it ahead of the
  # top's own. On the first layout with the 6.25 um mesh, s_axis_tready, the one
  # output on core_clk, missed by 21.5 ps there and met here, so its repair
  # counts against a tighter budget. The views keep the real one.
  if {![info exists ::env(TIMING_VIEWS)]} {
    set_output_delay {*}$core_outside -max [expr {407 + $flat_reference_margin}] [get_ports s_axis_tready]
  }
}
