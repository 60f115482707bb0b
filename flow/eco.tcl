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

# forwarded clock tap and port buffer, chosen again on the routed wires
# The tap is chosen after the tree on estimated wires, which read its branch to the port slower
# than it routes, so the extracted port lies nearer the mean register arrival than its aim. The tap
# net and the threshold of the port buffer, whose variants share one footprint, are chosen here
# again against the same aim, each tap with its branch routed and extracted, and the best is kept
# before any repair reads the port
source [file join [file dirname [info script]] forwarded_clock.tcl]
define_process_corner -ext_model_index 0 X
set port_buffer [forwarded_clock_buffer]
set buffer_input [input_iterm $port_buffer]
set buffer_output [get_pins -of_objects [get_nets $::env(FORWARDED_CLOCK_PORT)] -filter "direction == output"]
set tap_spef $eco_dir/7_eco_tap.spef

proc route_tap {net master} {
  global buffer_input port_buffer tap_spef
  set previous [$buffer_input getNet]
  unset_dont_touch [get_cells [$port_buffer getName]]
  $port_buffer swapMaster [[ord::get_db] findMaster $master]
  if {$net ne $previous} {
    global_route -start_incremental
    $buffer_input disconnect
    $buffer_input connect $net
    foreach changed [list $previous $net] {
      set wire [$changed getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_tap_drc.rpt
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $tap_spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $tap_spef
    }
  }
  set_dont_touch [get_cells [$port_buffer getName]]
}

# the tree's root is the first net up the tap's branch that no tree buffer drives
set tap_net [$buffer_input getNet]
set root_net $tap_net
while {[[[[net_driver $root_net] getInst] getMaster] getName] in $::env(CTS_BUF_LIST)} {
  set root_net [[input_iterm [[net_driver $root_net] getInst]] getNet]
}

lassign [mean_register_arrival] mean_late mean_early
lassign [tap_error $buffer_output $mean_late $mean_early] best_error start_late start_early
set port_master [[$port_buffer getMaster] getName]
puts [format "forwarded clock: routed at [$tap_net getName] through $port_master, port buffer %+.1f ps late and %+.1f ps early from the aim" \
  $start_late $start_early]

# each threshold variant of the port buffer, on the present wires
set variants {}
regsub {_[A-Z]+$} $port_master {} family
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match ${family}_* [$master getName]]} {
      lappend variants [$master getName]
    }
  }
}
set shifts [dict create]
foreach master $variants {
  route_tap $tap_net $master
  lassign [tap_error $buffer_output $mean_late $mean_early] error late early
  dict set shifts $master [list [expr {$late - $start_late}] [expr {$early - $start_early}]]
}
route_tap $tap_net $port_master

# A later port takes as much from the north input setup at the slow corner, less what the tap
# shares with the input registers' clocks, so every combination is timed and none is kept that
# takes the worst setup below the flow's setup margin
set setup_start [sta::worst_slack -max]
set setup_floor [expr {min($setup_start, $::env(SETUP_SLACK_MARGIN))}]

# tap nets ranked on the port's present branch delay from its tap, with their best variant
set tap_pin [get_pins -of_objects [get_nets [$tap_net getName]] -filter "direction == output"]
set tap_late [get_property $tap_pin arrival_max_rise]
set tap_early [get_property $tap_pin arrival_min_rise]
set ranked {}
foreach net [tap_candidates $root_net $port_buffer 40] {
  set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
  set predicted 1e30
  dict for {master shift} $shifts {
    set late [expr {$start_late + [get_property $pin arrival_max_rise] - $tap_late + [lindex $shift 0]}]
    set early [expr {$start_early + [get_property $pin arrival_min_rise] - $tap_early + [lindex $shift 1]}]
    set predicted [expr {min($predicted, max(abs($late), abs($early)))}]
  }
  lappend ranked [list $predicted $net]
}

# Each net is routed and extracted once, a few seconds each, and its variants are timed on it
set best [list $tap_net $port_master]
foreach item [lsort -real -index 0 $ranked] {
  lassign $item predicted net
  foreach master $variants {
    route_tap $net $master
    lassign [mean_register_arrival] mean_late mean_early
    lassign [tap_error $buffer_output $mean_late $mean_early] error late early
    set setup [sta::worst_slack -max]
    puts [format "forwarded clock: tried [$net getName] through $master, %.1f ps from the aim (%.1f ps predicted), %+.1f late and %+.1f early, setup %.1f ps" \
      $error $predicted $late $early $setup]
    if {$error < $best_error && $setup >= $setup_floor} {
      set best_error $error
      set best [list $net $master]
    }
  }
}
route_tap {*}$best
file delete $tap_spef
lassign [mean_register_arrival] mean_late mean_early
lassign [tap_error $buffer_output $mean_late $mean_early] best_error late early
puts [format "forwarded clock: tapped at [[lindex $best 0] getName] through [lindex $best 1], port buffer %+.1f ps late and %+.1f ps early from the mean (%.1f and %.1f ps)" \
  [expr {$late + $::env(FORWARDED_CLOCK_OFFSET)}] [expr {$early + $::env(FORWARDED_CLOCK_OFFSET)}] $mean_late $mean_early]
if {$best_error > $::env(FORWARDED_CLOCK_WINDOW)} {
  utl::warn FLW 508 "forwarded clock misses the mean register arrival by [format %.1f $best_error] ps"
}

# The inputs' hold budget in shift stands where the port stood, since it stands in for the mean
# register arrival, which the new tap leaves in place
shift_input_budget [expr {$::env(FORWARDED_CLOCK_OFFSET) + $early - $start_early}]
report_stage 7_eco_tap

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
