# spare cell islands, ahead of the repair, which leaves their dont_touch cells alone
source $::env(SPARE_CELLS_TCL)

# scan_en and test_mode are held by case analysis in func, so repair leaves their nets whole;
# buffer them too, or scan_en stays one net of every scan flop
repair_design -case_ports

# worst setup paths after global placement, with wires estimated from the placement
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_3_place_gp_timing.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack \
  -format end > $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew capacitance fanout} -format full_clock_expanded >> $report
report_wns >> $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
