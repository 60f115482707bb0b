source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
source $::env(FASTROUTE_TCL)

# a trial global route of the placed design, for its congestion alone; nothing is saved
global_route -allow_congestion -critical_nets_percentage 0 \
  -congestion_report_file $::env(REPORTS_DIR)/3_3_congestion.rpt
