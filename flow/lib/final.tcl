# ----------------------------------------------------------------------------
# final.tcl : filler cells, final checks and reports
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_LIB)/corners.tcl
source $::env(FLOW_LIB)/setup.tcl
source $::env(FLOW_LIB)/checks.tcl
source $::env(FLOW_LIB)/reports.tcl
source $::env(FLOW_LIB)/corner_reports.tcl
source $::env(BLOCK_DIR)/place.tcl
source $::env(BLOCK_DIR)/route.tcl
set_propagated_clock [all_clocks]

# Filler cells
# Plain fillers only, because the decap cells break rule M1.b next to wires.
filler_placement $filler_cells
global_connect
check_placement -verbose
check_macros_legal
check_supplies_connected {VDD VSS}

# Route checks
source $::env(PNR_HOOKS)/check_wiring.tcl
drt::check_drc -output_file $::env(REPORT_DIR)/final_drc.rpt
check_antennas -report_file $::env(REPORT_DIR)/final_antenna.rpt

# The database is written before extraction, which drops the router's patches.
write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# Reports on extracted wires
source $::env(PNR_HOOKS)/extract_timing.tcl
write_timing_reports final
write_corner_reports final
write_gate_enable_reports final $clock_gate_master $clock_gate_enable
