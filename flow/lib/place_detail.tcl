# ----------------------------------------------------------------------------
# place_detail.tcl : repair and detailed placement stage
# ----------------------------------------------------------------------------

source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/reports.tcl
source $::env(BLOCK_DIR)/place.tcl

# Spare cells
# They join after the chains are stitched, so no chain takes their flip-flops,
# and before the first legalization.
source $::env(BLOCK_DIR)/spares.tcl

# Electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

global_connect
check_endpoints_constrained
check_macros_legal
check_supplies_connected {VDD VSS}

# Reports
estimate_parasitics -placement
write_timing_reports placed

write_db      $::env(STAGE_OUTPUT).odb
write_def     $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v
