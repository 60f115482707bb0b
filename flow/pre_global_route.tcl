# congestion reports of an earlier run
# the router writes a congestion report only when an edge is over capacity, so a report left by an
# earlier run would be read as this run's
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
  file delete $report
}
