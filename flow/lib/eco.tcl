# ----------------------------------------------------------------------------
# eco.tcl : hold ECO on the routed database
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
define_corners fast typ
foreach lib $::env(LIB_FILES_FAST) {
  read_liberty -corner fast $lib
}
foreach lib $::env(LIB_FILES_TYP) {
  read_liberty -corner typ $lib
}
source $::env(FLOW_LIB)/setup.tcl
source $::env(BLOCK_DIR)/place.tcl
source $::env(BLOCK_DIR)/route.tcl
source $::env(BLOCK_DIR)/eco.tcl
set_propagated_clock [all_clocks]

# Extracted wires
source $::env(PNR_HOOKS)/extract_timing.tcl

# Failing hold endpoints
# Each endpoint is taken once, at the corner where its slack is lowest.
set endpoints [dict create]
foreach corner $eco_corners {
  set ends [find_timing_paths -from [get_ports $eco_ports] -path_delay min -corner $corner \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $eco_hold_slack]
  foreach end $ends {
    set pin   [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $endpoints $pin] || $slack < [dict get $endpoints $pin]} {
      dict set endpoints $pin $slack
    }
  }
}
dict for {pin slack} $endpoints {
  utl::info FLW 60 "hold endpoint $pin, slack $slack ns"
}

# Delay cells
remove_fillers
global_route -start_incremental
set block [ord::get_db_block]
set touched_nets {}
set new_cells {}
dict for {pin slack} $endpoints {
  set net_name [get_full_name [get_nets -of_objects [get_pins $pin]]]
  lappend touched_nets $net_name
  set cell [insert_buffer -buffer_cell $eco_delay_cell -load_pins [get_pins $pin] \
    -buffer_name $eco_cell_name -net_name $eco_net_name]
  lappend new_cells [get_full_name $cell]
}
utl::info FLW 61 "[llength $new_cells] delay cells: $new_cells"

# Placement of the new cells
# Every other cell is locked, so that only the new cells move.
set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Reroute of the touched nets
foreach name $touched_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1]

# Filler cells and checks
filler_placement $filler_cells
global_connect
check_placement -verbose
source $::env(PNR_HOOKS)/check_wiring.tcl
check_antennas -report_file $::env(REPORT_DIR)/eco_antenna.rpt

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# Hold after the ECO
source $::env(PNR_HOOKS)/extract_timing.tcl
foreach corner $eco_corners {
  report_checks -from [get_ports $eco_ports] -path_delay min -corner $corner -group_path_count 10 \
    -format end > $::env(REPORT_DIR)/eco_hold_$corner.rpt
}
