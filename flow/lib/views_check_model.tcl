# ----------------------------------------------------------------------------
# views_check_model.tcl : port timing of one corner's timing model
# ----------------------------------------------------------------------------

source $::env(BLOCK_DIR)/views.tcl
source $::env(FLOW_LIB)/views_check_ports.tcl
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# The model and the abstract alone
# No kit library is read, so nothing of another corner can reach the figures.
read_lef [lindex $::env(LEF_FILES) 0]
read_lef $::env(VIEW_ABSTRACT)
read_liberty $::env(VIEW_LIB)

# Top with one instance of the model
# The ports are those of the final netlist's header, so a pin that the model
# lacks stops the link.
set netlist [open $::env(VIEW_NETLIST) r]
set declarations {}
set names {}
while {[gets $netlist line] >= 0} {
  set line [string trim $line]
  if {[regexp {^(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;$} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^(wire|module|\))} $line] || $line eq ""} {
    continue
  } elseif {[llength $names] > 0} {
    break
  }
}
close $netlist
if {[llength $names] == 0} {
  utl::error FLW 71 "no port declarations found in $::env(VIEW_NETLIST)"
}
set top $::env(DESIGN)_model_top
set wrapper [file join [file dirname $::env(CHECK_OUTPUT)] $top.v]
set file [open $wrapper w]
puts $file "module $top ([join $names {, }]);"
puts $file [join $declarations "\n"]
set connections {}
foreach name $names {
  lappend connections "    .$name\($name\)"
}
puts $file "  $::env(DESIGN) u_model (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design $top

# Clocks at the model's pins
# Every arc counts from the clock pin, so the period is free.
foreach clock [dict keys $view_port_clocks] {
  create_clock -name $clock -period 100.0 [get_ports $clock]
}
set_propagated_clock [all_clocks]
port_conditions $view_port_clocks

# Grade setup script of the hand-off, at the corner's role
# Its derates act on the model's clock-to-output arcs, which the model writer
# leaves without derate, and not on the setup and hold arcs, which carry the
# block's own. The top is told to time the model so.
set ::env(SIGNOFF_ROLE) [dict get $view_roles $corner]
source $::env(VIEW_GRADE)

# Figures
set output [open $::env(CHECK_OUTPUT) w]
puts $output "session model $corner"
port_figures $output $view_port_clocks

# Clock tree paths of the model, from the latency report at the rising edge
foreach clock [lsort [dict keys $view_port_clocks]] {
  utl::teeStringBegin
  report_clock_latency -clock [get_clocks $clock] -include_internal_latency -digits 4
  set report [split [utl::teeStringEnd] "\n"]
  set edge [lsearch -exact $report "rise -> rise"]
  set pattern {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$}
  set latency [lsearch -regexp -start [expr {max($edge, 0)}] $report $pattern]
  if {$edge < 0 || ![regexp $pattern [lindex $report $latency] -> early late]} {
    utl::error FLW 72 "no clock tree latency of $clock in the model"
  }
  puts $output [format "tree_min %s %s %.4f" $clock $clock $early]
  puts $output [format "tree_max %s %s %.4f" $clock $clock $late]
}

# Late clock-to-output without the grade's derates
unset_timing_derate
late_output_figures $output $view_port_clocks output_plain
close $output
