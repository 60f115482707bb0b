# congestion reports of an earlier run
# the router writes a congestion report only when an edge is over capacity, so a report left by an
# earlier run would be read as this run's
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}

# M6 is the only horizontal layer over the regfile columns, where the outer columns' nets cross the
# inner ones and no cell pin needs access, so it keeps less of its capacity in reserve than the
# platform's 0.25. At 0.25 one edge at the inner columns' faces ran a track over
set_global_routing_layer_adjustment M6 0.10

# layout tool settings of the stage's hold repair
if {[env_var_exists_and_non_empty TOOL_HOLD_REPAIR_TCL]} {
  source $::env(TOOL_HOLD_REPAIR_TCL)
}
