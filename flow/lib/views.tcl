# ----------------------------------------------------------------------------
# views.tcl : abstract and netlist of the routed block
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(BLOCK_DIR)/route.tcl

# Abstract
# Each layer that the block uses, TopMetal1 included, is obstructed over the
# whole outline, so the chip crosses the block on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT).lef

# Netlist
# Filler cells have no pins and are left out. The antenna diodes stay.
write_verilog -remove_cells $filler_cells $::env(STAGE_OUTPUT).v
