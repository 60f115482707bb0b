source $::env(STAGE_REPORT_TCL)
report_stage 5_1_grt

# overflow is judged here, on the last route of the stage, so that detailed routing never starts on it
set congestion [open $::env(REPORTS_DIR)/congestion_post_recover_power.rpt]
set overflow [regexp -all {violation type} [read $congestion]]
close $congestion
if {$overflow > 0} {
  utl::error FLW 503 "global route leaves $overflow gcell edges over capacity"
}
puts "global route: no gcell edge over capacity"
