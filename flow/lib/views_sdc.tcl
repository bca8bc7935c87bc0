# ----------------------------------------------------------------------------
# views_sdc.tcl : constraints of one mode as the timer read them
# ----------------------------------------------------------------------------

# Constraints
# The committed files source the sign-off procedures and their neighbours,
# and choose the register that the port budgets count from as they are
# read, on the slow corner's parasitics that the stage reads first. The timer
# writes out what it read, so the file stands alone.
set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
set_propagated_clock [all_clocks]
write_sdc $::env(STAGE_OUTPUT).sdc
