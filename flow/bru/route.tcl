# ----------------------------------------------------------------------------
# route.tcl : BRU routing settings
# ----------------------------------------------------------------------------

# Global routing capacity
# Metal2 and Metal3 are derated hardest, because crowded pin access there
# slows detailed routing most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Clock nets
# Trunks take the grade's double-width rule on Metal4 and Metal5, leaves the
# signal layers above Metal1.
set trunk_rule   bru_clock_trunk
set trunk_layers $clock_layers
set leaf_layers  Metal2-Metal5

# Trunk check
# A narrowed piece of trunk is pin access if it is at most 5 um long and
# within 5 um of a cell or port of its own net, as the trunk check counts it.
set trunk_check_layers {Metal4 Metal5}
set trunk_access       5.0

# Extraction rules
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Cells
set diode_cell   sg13g2_antennanp

# SRAM inputs
# The gate of an SRAM input allows 200 x 0.20085 um2 of metal, less the pin's
# own 10.63 um2 on Metal2: 29.5 um2, or 148 um of Metal2 at its 0.2 um width.
set sram_diode_span 150
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
