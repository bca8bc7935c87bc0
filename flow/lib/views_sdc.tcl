# ----------------------------------------------------------------------------
# views_sdc.tcl : constraints of one mode as the timer read them
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# Kit views, slow corner
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT_DB)
read_spef $::env(SPEF_FILE)

# Constraints
# The committed files source the sign-off procedures and their neighbours,
# and choose the register that the port budgets count from as they are
# read. The timer writes out what it read, so the file stands alone.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc $::env(STAGE_OUTPUT).sdc
