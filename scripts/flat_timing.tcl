# Flat timing of one corner and mode

source [file join [file dirname [info script]] timing_design.tcl]

set figures [open $output/figures.tsv w]
puts $figures "name\tvalue"
puts $figures "constraint_warnings\t$constraint_warnings"

foreach {side check} {max setup min hold} {
  puts "Timing $check"
  set worst [sta::worst_slack_cmd $side]
  if { abs($worst) > 1.0 } {
    fail "$check: no timed endpoint"
  }
  set worst [expr { $worst * 1e9 }]
  set total [expr { [sta::total_negative_slack_cmd $side] * 1e9 }]
  set failing [sta::endpoint_violation_count $side]
  puts [format "%s WNS %.3f ns TNS %.3f ns, %d failing endpoints, %s %s %s" \
    $check $worst $total $failing $level $mode $corner]
  puts $figures [format "%s_wns_ns\t%.6f" $check $worst]
  puts $figures [format "%s_tns_ns\t%.6f" $check $total]
  puts $figures "${check}_failing_endpoints\t$failing"

  # List the worst endpoints over every path group
  set rows {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10] {
    lappend rows [list [expr { [$end slack] * 1e9 }] [$end check_role] \
      [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
  }
  puts [format "  %9s  %-9s %s" slack check "startpoint -> endpoint"]
  foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    puts [format "  %9.3f  %-9s %s -> %s" {*}$row]
  }

  # Write the worst paths in full
  report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $output/$check.rpt
  puts "  paths: $output/$check.rpt"
}

puts $figures "seconds\t[expr { [clock seconds] - $start_time }]"
close $figures
puts "FLAT TIMING DONE $level $mode $corner in [expr { [clock seconds] - $start_time }] s"
