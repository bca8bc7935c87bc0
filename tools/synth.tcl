# ----------------------------------------------------------------------------
# synth.tcl : synthesis at the slow corner
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# Libraries
# The cells' Liberty comes first, because the first file sets the units.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEF_FILES) {
  read_lef $lef
}
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}

# Registers
# Every register of the text is kept, also constant and equal ones, so that
# the sign-off RTL check can pair them. Registers keep their polarity for
# the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Hierarchy
# Modules are kept only as groups of cells, so each unit's cells carry its
# instance path while logic is still optimised across the borders.
set_keep_hierarchy -all -across

# Synchronizers
# Their borders are kept, so that no logic is shared across them. Optimised
# across the core reset synchronizer, the netlist of release 3.0 joined the
# reset pin with the synchronized reset in front of the reset tree, a term
# that test_mode no longer blocks.
set_keep_hierarchy -ports {bru_reset_sync_core bru_reset_sync bru_sync}

# Design
read_rtl -top $::env(DESIGN) -parameter WB_DEPTH=$::env(WB_DEPTH) {*}$::env(RTL_FILES)
link_design $::env(DESIGN)
read_sdc -read_dir $::env(SDC_INCLUDE_DIR) $::env(SDC_FILE)

# Clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Effort
# The highest effort also builds at high and medium effort and keeps the
# smallest netlist that holds the clock by its estimate.
synthesize -stages $::env(SYNTH_STAGES) -effort max

write_netlist -flat -paths $::env(SYNTH_OUTPUT)
report_cell_usage
report_checks -path_count 5
