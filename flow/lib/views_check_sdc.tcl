# ----------------------------------------------------------------------------
# views_check_sdc.tcl : worst slack of one mode's constraints
# ----------------------------------------------------------------------------

# Final netlist and the slow corner's parasitics
# The stage reads the parasitics first, because the committed constraints
# choose their port budget register on them.
set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
set_propagated_clock [all_clocks]
if {$sdc_messages ne ""} {
  utl::error FLW 73 "the constraints of $::env(SDC_FILE) did not read cleanly"
}

# Worst slack of every path group
proc worst {delay} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    lappend slacks [get_property $end slack]
  }
  if {[llength $slacks] == 0} {
    utl::error FLW 74 "no timed path in $::env(SDC_FILE)"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

set output [open $::env(CHECK_OUTPUT) w]
puts $output "session sdc $::env(VIEW_MODE)"
puts $output [format "setup_slack %.4f" [worst max]]
puts $output [format "hold_slack %.4f" [worst min]]
close $output
