# ----------------------------------------------------------------------------
# place_global.tcl : global placement and scan stitching stage
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/reports.tcl
source $::env(FLOW_LIB)/scan.tcl
source $::env(BLOCK_DIR)/place.tcl
check_constraints_matched $sdc_messages

# Synthesis buffers go before placement, which buffers anew by distance
remove_buffers

# First placement, for the chain order
global_placement -density $place_density -skip_io
scan_stitch_chains $scan_masters $scan_clock_chains scan_en

# Pins in the order of the placement, within their edges
source $::env(BLOCK_DIR)/pins.tcl

# Timed and routable placement
# Cells spread where the routes would fill more than 0.8 of the tracks, so
# that global routing ends without overflow.
global_placement -density $place_density -timing_driven -routability_driven -routability_target_rc_metric 0.8

# Legal places, so that the checks and the early sign-off see cells in rows
detailed_placement
global_connect
check_endpoints_constrained
check_macros_legal
check_supplies_connected {VDD VSS}

estimate_parasitics -placement
write_timing_reports global

write_db      $::env(STAGE_OUTPUT).odb
write_def     $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
