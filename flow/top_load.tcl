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
}
