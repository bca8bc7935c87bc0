# ----------------------------------------------------------------------------
# route.tcl : global route, antenna repair and detailed route stage
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/reports.tcl
source $::env(FLOW_LIB)/clock_nets.tcl
source $::env(FLOW_LIB)/corner_reports.tcl
source $::env(BLOCK_DIR)/place.tcl
source $::env(BLOCK_DIR)/route.tcl
set_propagated_clock [all_clocks]

# Clock trunk rule
source $::env(GRADE_DIR)/clock_ndr.tcl
set kinds [clock_net_kinds]
set trunk_names [lmap net [dict get $kinds trunk] {$net getName}]
set leaf_names  [lmap net [dict get $kinds leaf] {$net getName}]
foreach name $trunk_names {
  assign_ndr -ndr $trunk_rule -net $name
}
set_net_routing -layers $trunk_layers [get_nets $trunk_names]
set_net_routing -layers $leaf_layers [get_nets $leaf_names]
utl::info FLW 30 "[llength $trunk_names] clock trunk nets, [llength $leaf_names] leaf nets"

# Global route
utl::teeStringBegin
global_route -congestion_iterations 100 -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
set route_messages [utl::teeStringEnd]

# The report file is kept for later incremental routes, which overwrite it:
# keep the first route's report apart.
file copy -force $::env(REPORT_DIR)/congestion.rpt $::env(REPORT_DIR)/congestion_groute.rpt

# Overflow
# The router ends its rounds once every gcell edge over its derated capacity
# still has free tracks (GRT-9010), so a few such edges may stay. The flow
# stops before detailed routing if any area needs more than detailed routing
# can fill (GRT-9011).
set derated_overflow 0
set crowded_share -1
foreach line [split $route_messages "\n"] {
  regexp {GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks} $line -> derated_overflow
  regexp {GRT-9011\].* ([\d.]+)% of the die is above 100%} $line -> crowded_share
}
utl::info FLW 31 "global route: $derated_overflow tracks over derated capacity, $crowded_share% of the die over what detailed routing can fill"
if {$crowded_share != 0} {
  flow_fail "global route leaves $crowded_share% of the die over what detailed routing can fill"
}
estimate_parasitics -global_routing
write_timing_reports groute
write_corner_reports groute

# Antennas
repair_antennas $diode_cell -ratio_margin 30
detailed_placement
check_placement -verbose
global_connect

write_db  $::env(STAGE_OUTPUT)_groute.odb
write_def $::env(STAGE_OUTPUT)_groute.def

# Detailed route
# Trunks go first, so that they keep their rule's width and spacing between
# the pins of the tree.
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -first_nets $trunk_names \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1]

# Repair on extracted wires
repair_routed_timing -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt
write_corner_reports routed

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
