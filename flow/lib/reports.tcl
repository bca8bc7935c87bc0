# ----------------------------------------------------------------------------
# reports.tcl : timing reports of a stage
# ----------------------------------------------------------------------------

proc write_timing_reports {prefix} {
  set reports $::env(REPORT_DIR)
  file mkdir $reports

  report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $reports/${prefix}_setup.rpt
  report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end > $reports/${prefix}_setup_ends.rpt
  report_worst_slack -max -digits 3 > $reports/${prefix}_wns.rpt
  report_tns -digits 3 >> $reports/${prefix}_wns.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_electrical.rpt
  report_design_area > $reports/${prefix}_area.rpt

  # Failing paths by start and end, for the RTL owners
  set listing [open $reports/${prefix}_failing_paths.txt w]
  puts $listing [format "%-9s %-60s %s" slack_ns startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -sort_by_slack -slack_max 0] {
    puts $listing [format "%-9.3f %-60s %s" [expr {[$path slack] * 1e9}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]]
  }
  close $listing

  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_design_area
}
