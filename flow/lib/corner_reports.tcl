# ----------------------------------------------------------------------------
# corner_reports.tcl : setup and hold slack by corner
# ----------------------------------------------------------------------------

proc write_corner_reports {prefix} {
  set reports $::env(REPORT_DIR)
  file mkdir $reports
  set summary [open $reports/${prefix}_corners.rpt w]
  puts $summary [format "%-6s %-6s %10s %10s %8s" corner check wns_ns tns_ns failing]
  foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
      set wns ""
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [expr {[$path slack] * 1e9}]
        if {$wns eq "" || $slack < $wns} {
          set wns $slack
        }
      }
      set tns 0.0
      set failing 0
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set tns [expr {$tns + [$path slack] * 1e9}]
        incr failing
      }
      set line [format "%-6s %-6s %10.3f %10.3f %8d" $corner $check $wns $tns $failing]
      puts $summary $line
      puts "$prefix $line"
    }
  }
  close $summary

  report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $reports/${prefix}_hold_fast.rpt
  report_checks -path_delay min -scenes slow -group_path_count 20 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $reports/${prefix}_hold_slow.rpt
}

# Enable paths of the clock gates at the slow corner, one line a gate, and
# the worst paths in full
proc write_gate_enable_reports {prefix master enable} {
  set reports $::env(REPORT_DIR)
  set pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $master"] \
              -filter "name == $enable"]
  set listing [open $reports/${prefix}_gate_enables.txt w]
  puts $listing [format "%-9s %-60s %s" slack_ns startpoint gate_enable]
  set worst ""
  set count 0
  foreach path [find_timing_paths -to $pins -path_delay max -scenes slow -sort_by_slack \
                  -group_path_count [llength $pins] -endpoint_path_count 1] {
    set slack [expr {[$path slack] * 1e9}]
    puts $listing [format "%-9.3f %-60s %s" $slack [get_full_name [get_property $path startpoint]] \
      [get_full_name [$path pin]]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  close $listing
  utl::info FLW 76 "$count of [llength $pins] clock gate enables timed at the slow corner, worst slack [format %.3f $worst] ns"
  report_checks -to $pins -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $reports/${prefix}_gate_enables.rpt
}
