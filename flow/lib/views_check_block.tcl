# ----------------------------------------------------------------------------
# views_check_block.tcl : port timing of the routed block at one corner
# ----------------------------------------------------------------------------

source $::env(BLOCK_DIR)/views.tcl
source $::env(FLOW_LIB)/views_check_ports.tcl
set corner $::env(VIEW_CORNER)

# Final netlist, the corner's parasitics and the model's constraints
# The constraints are the ones the timing model was written from, read with
# the corner's role so that its derates apply.
set ::env(SIGNOFF_ROLE) [dict get $view_roles $corner]
set ::clock_tree_built 1
source $::env(FLOW_LIB)/setup.tcl
set_propagated_clock [all_clocks]

# Port conditions of the comparison
# The model keeps no uncertainty and no port delay, so both are set to zero
# here and every figure counts from the clock port's edge.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold  0.0 [all_clocks]
port_conditions $view_port_clocks

# Resets as clocked inputs
# The model turns the bound on the reset inputs into an ordinary check against
# the clock pin, so the block is timed the same way here.
unset_path_exceptions -setup -from [get_ports $view_reset_ports]

# Figures
set output [open $::env(CHECK_OUTPUT) w]
puts $output "session block $corner"
port_figures $output $view_port_clocks

# Clock tree, from the clock pins of every register and macro
# The model's clock tree paths carry no derate, unlike its setup and hold
# arcs, so the tree is measured with the grade's derates for the notes and
# without them for the comparison.
proc tree_figures {output port_clocks suffix} {
  foreach clock [lsort [dict keys $port_clocks]] {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend early [get_property $pin arrival_min_rise]
      lappend late  [get_property $pin arrival_max_rise]
    }
    puts $output [format "tree_min%s %s %s %.4f" $suffix $clock $clock [tcl::mathfunc::min {*}$early]]
    puts $output [format "tree_max%s %s %s %.4f" $suffix $clock $clock [tcl::mathfunc::max {*}$late]]
  }
}
tree_figures $output $view_port_clocks _derated
unset_timing_derate
tree_figures $output $view_port_clocks ""

# Late clock-to-output without derates
# The top derates the model's clock-to-output arcs by the cell derate alone,
# wires inside the block included, so the derated figures differ by the
# wires' share. Without derates on either side they must agree.
late_output_figures $output $view_port_clocks output_plain
close $output
