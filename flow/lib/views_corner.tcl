# ----------------------------------------------------------------------------
# views_corner.tcl : parasitics and timing model of one corner
# ----------------------------------------------------------------------------

source $::env(BLOCK_DIR)/views.tcl
set corner $::env(VIEW_CORNER)
set output $::env(STAGE_OUTPUT)

# Kit views of the corner, and the functional constraints at its grade
# The copy of the constraints has no driving cells on the inputs, because
# the model would count the neighbour's buffer into every arc. The role picks
# the grade's derates as the constraints are read.
set ::env(SIGNOFF_ROLE) [dict get $view_roles $corner]
set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
source $::env(BLOCK_DIR)/route.tcl

# Parasitics
extract_parasitics -ext_model_file $extraction_rules
write_spef $output.nominal.spef

# Corner capacitance
# The router has no adjust_rc, so the corner's factor goes into the unit
# line of the header, which scales every capacitance of the file.
set nominal [open $output.nominal.spef r]
set scaled  [open $output.spef w]
while {[gets $nominal line] >= 0 && ![string match {\*C_UNIT *} $line]} {
  puts $scaled $line
}
if {$line ne "*C_UNIT 1 PF"} {
  utl::error FLW 70 "capacitance unit of the extraction not found as 1 PF"
}
puts $scaled "*C_UNIT [dict get $view_capacitance $corner] PF"
fconfigure $nominal -translation binary
fconfigure $scaled  -translation binary
fcopy $nominal $scaled
close $nominal
close $scaled
file delete $output.nominal.spef
read_spef $output.spef
set_propagated_clock [all_clocks]

# Timing model
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $output.lib

# Slack at the corner
set report $::env(REPORT_DIR)/views_$corner.rpt
report_parasitic_annotation > $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 4 -format end >> $report
report_checks -path_delay min -group_path_count 4 -format end >> $report
