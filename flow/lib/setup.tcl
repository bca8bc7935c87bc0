# ----------------------------------------------------------------------------
# setup.tcl : read the kit views and the design of one stage
# ----------------------------------------------------------------------------

set_thread_count $::env(THREADS)

# Kit views
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Design, from the netlist or the previous stage
if {[info exists ::env(STAGE_INPUT_DB)]} {
  read_db $::env(STAGE_INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# Block settings
source $::env(BLOCK_DIR)/setup.tcl

# Parasitics, where a stage reads the constraints on extracted wires
if {[info exists ::env(STAGE_INPUT_SPEF)]} {
  read_spef $::env(STAGE_INPUT_SPEF)
}

# Constraints
# Warnings of the constraint reader are kept, because a constraint that
# matches nothing must stop the flow.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_messages [utl::teeStringEnd]

source $::env(PLATFORM_DIR)/setRC.tcl
