# Routed timing at each corner from the extracted parasitics

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report $::env(REPORTS_DIR)/6_timing.rpt
set out [open $report w]
foreach corner $::env(CORNERS) {
  foreach { side label } { max setup min hold } {
    set worst [lmap path_end [find_timing_paths -path_delay $side -scenes $corner] { $path_end slack }]
    set failing [lmap path_end [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1] { $path_end slack }]
    set total [tcl::mathfunc::double [::tcl::mathop::+ 0 {*}$failing]]
    puts $out [format "%-5s %-5s worst slack %7.1f ps, total negative slack %8.1f ps, %d failing endpoints" \
      $corner $label [expr { [tcl::mathfunc::min {*}$worst] * 1e12 }] [expr { $total * 1e12 }] [llength $failing]]
  }
}
close $out

foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -fields {slew cap} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec head -4 $report]
