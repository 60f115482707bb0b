# timing, area and clock figures of a stage, at each corner, into the stage's report
proc report_heading {report text} {
  set out [open $report a]
  puts $out "\n$text"
  close $out
}

proc report_stage {stage} {
  set report $::env(REPORTS_DIR)/${stage}_summary.rpt
  set capture [get_pins -of_objects [get_cells -hier * -filter "ref_name =~ SDFL*"] -filter "lib_pin_name == D"]
  puts "$stage: summary in $report"
  report_design_area > $report
  report_wns -digits 1 >> $report
  report_tns -digits 1 >> $report
  foreach corner $::env(CORNERS) {
    report_heading $report "corner $corner"
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end -digits 1 >> $report
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end -digits 1 >> $report
    report_heading $report "falling-edge receive capture, corner $corner"
    report_checks -path_delay min_max -corner $corner -to $capture -format end -digits 1 >> $report
  }
  report_heading $report "clocks and limits"
  report_clock_skew -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}
