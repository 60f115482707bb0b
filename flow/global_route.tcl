source $::env(STAGE_REPORT_TCL)
report_stage 5_1_grt

# ports that switch and lost their buffer
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {scan_en test_mode}} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]] || [$master isBlock]} {
      set buffered 1
    }
  }
  if {!$buffered || [llength [$net getITerms]] != 1} {
    lappend bare [$bterm getName]
  }
}
if {[llength $bare] > 0} {
  utl::warn FLW 504 "ports without a lone buffer: $bare"
}

# overflow is judged here, on the last route of the stage, so that detailed routing never starts on it
set overflow 0
set report $::env(REPORTS_DIR)/congestion_post_recover_power.rpt
if {[file exists $report]} {
  set congestion [open $report]
  set overflow [regexp -all {violation type} [read $congestion]]
  close $congestion
}
if {$overflow > 0} {
  utl::error FLW 503 "global route leaves $overflow gcell edges over capacity"
}
puts "global route: no gcell edge over capacity"
