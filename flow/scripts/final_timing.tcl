# routed timing by corner, on the extracted parasitics
set report $::env(REPORTS_DIR)/6_timing.rpt
set_propagated_clock [all_clocks]
report_design_area > $report
foreach corner $::env(CORNERS) {
  foreach side {max min} {
    puts "== $corner $side"
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3 >> $report
    report_checks -path_delay $side -scenes $corner -group_path_count 1 -format end -digits 3
  }
  report_clock_latency -scenes $corner -digits 3 >> $report
  report_clock_skew -scenes $corner -digits 3 >> $report
}
report_tns >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "final timing: $report"
