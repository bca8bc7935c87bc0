# ----------------------------------------------------------------------------
# views_check_ports.tcl : port figures shared by the view checks
# ----------------------------------------------------------------------------

proc ports_of {patterns direction} {
  set ports {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend ports $port
    }
  }
  return $ports
}

# Zero port delays on each port's own clock, the model's input slew and load
# A delay set without -add_delay replaces the constraints' own on that clock.
proc port_conditions {port_clocks} {
  global view_input_slew view_output_load
  set_input_transition $view_input_slew [all_inputs]
  set_load $view_output_load [all_outputs]
  foreach {clock patterns} $port_clocks {
    foreach port [ports_of $patterns input] {
      set_input_delay -clock $clock 0.0 $port
    }
    foreach port [ports_of $patterns output] {
      set_output_delay -clock $clock 0.0 $port
    }
  }
}

proc worst_slack {from to delay} {
  set ends [find_timing_paths {*}$from {*}$to -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc figure_line {output kind port clock value} {
  if {$value eq ""} {
    puts $output [format "%s %s %s none" $kind [get_full_name $port] $clock]
  } else {
    puts $output [format "%s %s %s %.4f" $kind [get_full_name $port] $clock $value]
  }
}

# Setup and hold at each input, clock-to-output at each output
# Each edge of the port is timed on its own, so that every arc of the model
# is seen. With zero port delays and no uncertainty, the setup figure is the
# period less the slack and the hold figure the negated slack, so the period
# itself cancels and the model session may clock the ports at any period.
proc port_figures {output port_clocks} {
  foreach {clock patterns} $port_clocks {
    set period [get_property [get_clocks $clock] period]
    set capture [list -to [get_clocks $clock]]
    set launch [list -from [get_clocks $clock]]
    foreach edge {rise fall} {
      foreach port [ports_of $patterns input] {
        set from [list -${edge}_from $port]
        set slack [worst_slack $from $capture max]
        figure_line $output setup_$edge $port $clock [expr {$slack eq "" ? "" : $period - $slack}]
        set slack [worst_slack $from $capture min]
        figure_line $output hold_$edge $port $clock [expr {$slack eq "" ? "" : -$slack}]
      }
      foreach port [ports_of $patterns output] {
        set to [list -${edge}_to $port]
        set slack [worst_slack $launch $to max]
        figure_line $output output_max_$edge $port $clock [expr {$slack eq "" ? "" : $period - $slack}]
        set slack [worst_slack $launch $to min]
        figure_line $output output_min_$edge $port $clock $slack
      }
    }
  }
}

# Late clock-to-output at each output, for a second set of derates
proc late_output_figures {output port_clocks kind} {
  foreach {clock patterns} $port_clocks {
    set period [get_property [get_clocks $clock] period]
    set launch [list -from [get_clocks $clock]]
    foreach edge {rise fall} {
      foreach port [ports_of $patterns output] {
        set slack [worst_slack $launch [list -${edge}_to $port] max]
        figure_line $output ${kind}_$edge $port $clock [expr {$slack eq "" ? "" : $period - $slack}]
      }
    }
  }
}
