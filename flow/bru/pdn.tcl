# ----------------------------------------------------------------------------
# pdn.tcl : BRU power grid
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The strap layer (strap_layer, TopMetal1) carries the block's supply pins.
# A pair of Metal5 straps takes 6 of every 37.8 um, which leaves the rest
# for signals and clock trunks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5    -width 2.20 -spacing 1.58 -pitch 37.80 -offset 9.45
add_pdn_stripe -grid core_grid -layer $strap_layer -width 3.28 -spacing 3.28 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]
add_pdn_connect -grid core_grid -layers [list Metal5 $strap_layer]

# SRAM grid
# The macros' supply pins run upright on Metal4, and VDD! covers only the
# 38.8 um along the pin edge, so the Metal5 straps repeat every 15 um.
define_pdn_grid -name sram_grid -macro -cells $macro_masters -halo {2 2 2 2} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 4.00 -spacing 3.50 -pitch 15.00 -offset 2.00
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers [list Metal5 $strap_layer]

pdngen
