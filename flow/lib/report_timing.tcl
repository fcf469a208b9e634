# TIMING AFTER PLACEMENT
# Clocks are ideal until the tree is built. The SDC carries the derates and the
# uncertainty; the slow corner decides setup and the fast corner hold. After routing
# the extracted parasitics are read before this.
if {![info exists ::timing_parasitics_ready]} {
  estimate_parasitics -placement
}
set reports $::build_dir/reports
flow_capture $reports/${::stage}_setup.rpt {
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3
}
flow_capture $reports/${::stage}_hold.rpt {
  report_checks -path_delay min -corner fast -group_path_count 10 -digits 3
}
flow_capture $reports/${::stage}_summary.rpt {
  report_wns -digits 3
  report_tns -digits 3
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# SLACK BY PATH GROUP
set text [flow_capture $reports/${::stage}_violators.rpt {
  report_checks -path_delay max -corner slow -format end -group_path_count 1000000 -slack_max 0
}]
set worst [dict create]
set total [dict create]
set count [dict create]
set group ""
foreach line [split $text "\n"] {
  if {[regexp {^max_delay/setup group (.+)$} $line -> group]} {
    dict set worst $group 0.0
    dict set total $group 0.0
    dict set count $group 0
  } elseif {$group ne "" && [regexp {(-[0-9.]+) \(VIOLATED\)} $line -> slack]} {
    dict set worst $group [expr {min([dict get $worst $group], $slack)}]
    dict set total $group [expr {[dict get $total $group] + $slack}]
    dict incr count $group
  }
}
set handle [open $reports/${::stage}_summary.rpt a]
puts $handle "\nsetup at the slow corner by path group"
dict for {group value} $worst {
  puts $handle [format "%-14s wns %8.3f  tns %10.3f  violating endpoints %d" \
    $group $value [dict get $total $group] [dict get $count $group]]
}
close $handle

# TIMING BAR BEFORE ROUTING
# A design that sets ::timing_bar_fraction stops at placement and after the tree when
# the worst setup slack, scan flops, clock gates, derates and uncertainty in, lies more
# than that share of the clk period below zero; routing then never starts.
if {[info exists ::timing_bar_fraction] && $::stage in {place cts}} {
  set summary [flow_capture $reports/${::stage}_bar.rpt { report_worst_slack -max -digits 3 }]
  if {![regexp {worst slack max (-?[0-9.]+)} $summary -> worst]} {
    flow_fail "timing bar: no worst slack in $summary"
  }
  set period [get_property [get_clocks clk] period]
  set bar [expr {-$::timing_bar_fraction * $period}]
  flow_verdict timing_bar [expr {$worst >= $bar}] \
    [format "worst setup %.3f ns against %.3f ns (%.0f%% of %.3f ns)" $worst $bar \
      [expr {100 * $::timing_bar_fraction}] $period] 1
}
