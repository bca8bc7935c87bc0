# ----------------------------------------------------------------------------
# clock_net_layers.tcl : layer ranges of the clock trunks and leaves
# ----------------------------------------------------------------------------

set_net_routing -layers $trunk_layers [get_nets $trunk_names]
set_net_routing -layers $leaf_layers [get_nets $leaf_names]
