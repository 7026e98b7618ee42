# Placed timing at the slow corner, ideal clocks

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
set out [open $report w]

puts $out [format "worst setup slack %.1f ps, total negative slack %.1f ps, worst hold slack %.1f ps" \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::total_negative_slack_cmd max] * 1e12 }] \
  [expr { [sta::worst_slack_cmd min] * 1e12 }]]

# Worst paths of each clock, with their depth in cells
foreach clock [get_clocks *] {
  set group [get_name $clock]
  puts $out "\n$group: slack, cells on the path, start and end"
  foreach path_end [find_timing_paths -path_group $group -group_path_count 10 -sort_by_slack] {
    set cells [expr { [llength [[$path_end path] pins]] / 2 - 1 }]
    puts $out [format "%8.1f %3d  %s -> %s" [expr { [$path_end slack] * 1e12 }] $cells \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
  }
}
close $out

foreach clock [get_clocks *] {
  report_checks -path_delay max -path_group [get_name $clock] -fields {fanout cap slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
