source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set eco_dir $::env(ECO_RESULTS_DIR)

# extracted parasitics of the routed layout, at each corner
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(STAGE_REPORT_TCL)
report_stage 7_eco_before

# state before the edits: master and place of every cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs on the routed layout, of setup where it fails and of hold where it lies under the flow's
# margin on the extracted parasitics; cells that stay are locked so that only new and resized ones
# move
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design_helper
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
if {[env_var_exists_and_non_empty TOOL_HOLD_REPAIR_TCL]} {
  source $::env(TOOL_HOLD_REPAIR_TCL)
}
if {[sta::worst_slack -max] < 0} {
  repair_timing_helper -setup
}
if {[sta::worst_slack -min] < $::env(ECO_HOLD_SLACK_MARGIN)} {
  repair_timing_helper -hold
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net on a new, resized or moved cell are taken up and routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
}

# rows filled again, supplies joined
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $eco_dir/6_1_fill.odb
