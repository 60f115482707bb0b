# the flow reads the extracted parasitics once; each corner reads them again for itself, or
# hold at the fast corner comes out a few ps away from sign-off's
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(STAGE_REPORT_TCL)
report_stage 6_final
