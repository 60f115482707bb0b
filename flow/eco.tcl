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

source [file join [file dirname [info script]] forwarded_clock.tcl]
define_process_corner -ext_model_index 0 X
set eco_spef $eco_dir/7_eco_extracted.spef

proc extract_again {} {
  global eco_spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $eco_spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $eco_spef
  }
}

# state before the edits: master and place of every cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# repairs on the routed layout
# The forwarded clock is moved later only after these repairs, and each step of a later port takes
# setup from the north inputs at the slow corner. Their budget is raised here by what the tap may
# spend, so that setup repair gains it on the cones from tx_cfg and tx_valid and hold repair keeps it
# when it pads the same ends. Other ends see the flow's margin alone
set north_inputs [get_ports {tx_valid tx_data[*] tx_cfg rx_credit[*]}]
set north_input_delay 400
set tap_allowance 33
set_input_delay -clock [get_clocks $::env(FORWARDED_CLOCK_PORT)] -max [expr {$north_input_delay + $tap_allowance}] $north_inputs

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# capture clock of tx_ready's register
# Its path from tx_cfg runs through the occupancy adder, whose carry chain no sizing shortens, and
# the register is clocked some 14 ps before the mean arrival at the slow corner. A buffer at its
# clock pin takes it past the mean, by the smallest variant that meets the raised budget or else the
# slowest. It has some 40 ps of hold at the fast corner to give
set ready_register [$block findInst {u_tx_ingress.ready_q$_SDFFE_PP0P_}]
set ready_data [get_pins [$ready_register getName]/D]
if {[get_property $ready_data slack_max] < $::env(SETUP_SLACK_MARGIN)} {
  set clock_iterm [$ready_register findITerm CLK]
  set clock_delay [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] ready_q_clock_delay]
  set delayed_clock [odb::dbNet_create $block ready_q_clock]
  $delayed_clock setSigType CLOCK
  [$clock_delay findITerm A] connect [$clock_iterm getNet]
  $clock_iterm disconnect
  $clock_iterm connect $delayed_clock
  [$clock_delay findITerm Y] connect $delayed_clock
  set box [$ready_register getBBox]
  $clock_delay setLocation [$box xMin] [$box yMin]
  $clock_delay setPlacementStatus PLACED
  foreach master {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R} {
    $clock_delay swapMaster [[ord::get_db] findMaster $master]
    if {[get_property $ready_data slack_max] >= $::env(SETUP_SLACK_MARGIN)} {
      break
    }
  }
  puts [format "eco: ready_q clocked through $master, setup %.1f ps against the raised budget, hold %.1f ps" \
    [get_property $ready_data slack_max] [get_property $ready_data slack_min]]
}

repair_design_helper
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)
if {[env_var_exists_and_non_empty TOOL_HOLD_REPAIR_TCL]} {
  source $::env(TOOL_HOLD_REPAIR_TCL)
}
if {[sta::worst_slack -max] < $::env(SETUP_SLACK_MARGIN)} {
  repair_timing_helper -setup
}
if {[sta::worst_slack -min] < $::env(ECO_HOLD_SLACK_MARGIN)} {
  repair_timing_helper -hold
}
set_input_delay -clock [get_clocks $::env(FORWARDED_CLOCK_PORT)] -max $north_input_delay $north_inputs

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
extract_again
report_stage 7_eco_repair

# forwarded clock tap and port buffer, chosen again on the repaired, routed wires
# The port's hold in shift is its early offset from the mean register arrival at the fast corner,
# less the hold uncertainty, so the tap and threshold are chosen for the early offset nearest the
# aim, with the late one in the window. A combination is kept only while the worst setup stays above
# the floor, which is release 3.1's worst setup at 1.2 GHz with the gap seen from this timer to sign-off.
# The port buffer loads its tap's leaf and so clocks that leaf's registers a little later. In shift
# the north inputs are timed against the mean arrival, and their hold at those registers falls by as
# much, which this session does not see because it times them against fwd_clk from the same leaf
set port_buffer [forwarded_clock_buffer]
set buffer_input [input_iterm $port_buffer]
set buffer_output [get_pins -of_objects [get_nets $::env(FORWARDED_CLOCK_PORT)] -filter "direction == output"]
set setup_bound 36.9
set signoff_gap 1.0
set setup_floor [expr {$setup_bound + $signoff_gap}]

proc route_tap {net master} {
  global buffer_input port_buffer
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
    extract_again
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
lassign [tap_error $buffer_output $mean_late $mean_early] error start_late start_early
set port_master [[$port_buffer getMaster] getName]
set setup_start [sta::worst_slack -max]
puts [format "forwarded clock: routed at [$tap_net getName] through $port_master, port buffer %+.1f ps late and %+.1f ps early from the aim, setup %.1f ps" \
  $start_late $start_early $setup_start]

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

# tap nets ranked on the early offset that their best variant is predicted to give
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
    if {abs($late) <= $::env(FORWARDED_CLOCK_WINDOW)} {
      set predicted [expr {min($predicted, abs($early))}]
    }
  }
  lappend ranked [list $predicted $net]
}

# Each net is routed and extracted once, and its variants are timed on it
set best [list $tap_net $port_master]
set best_error [expr {$setup_start >= $setup_floor ? abs($start_early) : 1e30}]
foreach item [lrange [lsort -real -index 0 $ranked] 0 11] {
  lassign $item predicted net
  foreach master $variants {
    route_tap $net $master
    lassign [mean_register_arrival] mean_late mean_early
    lassign [tap_error $buffer_output $mean_late $mean_early] error late early
    set setup [sta::worst_slack -max]
    puts [format "forwarded clock: tried [$net getName] through $master, %+.1f late and %+.1f early (%.1f predicted), setup %.1f ps" \
      $late $early $predicted $setup]
    if {abs($early) < $best_error && abs($late) <= $::env(FORWARDED_CLOCK_WINDOW) && $setup >= $setup_floor} {
      set best_error [expr {abs($early)}]
      set best [list $net $master]
    }
  }
}
route_tap {*}$best
file delete $eco_spef
lassign [mean_register_arrival] mean_late mean_early
lassign [tap_error $buffer_output $mean_late $mean_early] error late early
puts [format "forwarded clock: tapped at [[lindex $best 0] getName] through [lindex $best 1], port buffer %+.1f ps late and %+.1f ps early from the mean (%.1f and %.1f ps), setup %.1f ps" \
  [expr {$late + $::env(FORWARDED_CLOCK_OFFSET)}] [expr {$early + $::env(FORWARDED_CLOCK_OFFSET)}] $mean_late $mean_early \
  [sta::worst_slack -max]]
if {$error > $::env(FORWARDED_CLOCK_WINDOW)} {
  utl::warn FLW 508 "forwarded clock misses the mean register arrival by [format %.1f $error] ps"
}

# The inputs' hold budget in shift stands where the port stood, since it stands in for the mean
# register arrival, which the new tap leaves in place
shift_input_budget [expr {$::env(FORWARDED_CLOCK_OFFSET) + $early - $start_early}]
report_stage 7_eco_tap

# rows filled again, supplies joined
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $eco_dir/6_1_fill.odb
