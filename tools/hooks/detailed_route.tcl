# ----------------------------------------------------------------------------
# detailed_route.tcl : detailed route with the clock trunks first
# ----------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -first_nets $trunk_names \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1]
