set block [ord::get_db_block]
source [file join [file dirname [info script]] forwarded_clock.tcl]

# the layout leaves scan_en free of its case analysis, which repair would otherwise take as a
# constant net and leave whole; scan_en reaches every scan flop and has no input delay, so its
# tree is repaired for slew and load in every stage from here on and times no path
proc read_constraints {} {
  source $::env(FLOW_SDC_FILE)
  if {[env_var_exists_and_non_empty TOOL_LAYOUT_SDC]} {
    source $::env(TOOL_LAYOUT_SDC)
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  shift_input_budget $::env(FORWARDED_CLOCK_OFFSET)
  set_propagated_clock [all_clocks]
}

# constraints again, now that port budgets can follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# spare flops
# The tree builder stops at a dont_touch sink, so the spare flops were left free until the tree was
# built. From here on they are dont_touch like the other spares, so that no repair changes their
# threshold voltage or size
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "spare flops kept: $spare_flops"

# forwarded clock tap
# Each clock net near the port's buffer is tried in turn, and the one that brings the port closest
# to its aim at both corners is kept. The ECO round chooses again on the routed wires
set port_buffer [forwarded_clock_buffer]
set buffer_input [input_iterm $port_buffer]
set buffer_output [get_pins -of_objects [get_nets $::env(FORWARDED_CLOCK_PORT)] -filter "direction == output"]
lassign [mean_register_arrival] mean_late mean_early
set candidates [tap_candidates [$block findNet $::clock_root_net] $port_buffer 40]

lassign [tap_error $buffer_output $mean_late $mean_early] error late early
puts [format "forwarded clock: leaf [[$buffer_input getNet] getName], port buffer %+.1f ps late and %+.1f ps early from the aim" $late $early]
set best_net NULL
set best_error 1e30
foreach net $candidates {
  $buffer_input disconnect
  $buffer_input connect $net
  estimate_parasitics -placement
  set error [lindex [tap_error $buffer_output $mean_late $mean_early] 0]
  if {$error < $best_error} {
    set best_error $error
    set best_net $net
  }
}
$buffer_input disconnect
$buffer_input connect $best_net
set_dont_touch [get_cells [$port_buffer getName]]
estimate_parasitics -placement
lassign [tap_error $buffer_output $mean_late $mean_early] best_error late early
set late [expr {$late + $::env(FORWARDED_CLOCK_OFFSET)}]
set early [expr {$early + $::env(FORWARDED_CLOCK_OFFSET)}]
puts [format "forwarded clock: tapped at [$best_net getName], port buffer %+.1f ps late and %+.1f ps early from the mean (%.1f and %.1f ps)" \
  $late $early $mean_late $mean_early]
if {$best_error > $::env(FORWARDED_CLOCK_WINDOW)} {
  utl::warn FLW 502 "forwarded clock misses the mean register arrival by [format %.1f $best_error] ps"
}

# port buffers
# Timing repair removes a buffer that it finds of no use, as it did between rx_credit[0] and its
# logic, or puts an inverter pair ahead of it, and sign-off wants a buffer at every port that
# switches. The lone buffer at each port and its net to the port are kept from here on, in this
# stage and at global route
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    $net setDoNotTouch 1
    incr port_buffers
  }
}
puts "port buffers kept: $port_buffers"

# slew and load after the tree, the scan enable tree included
repair_design_helper

# timing repair at both corners, then legal sites for the new cells
source $::env(STAGE_REPORT_TCL)
report_stage 4_1_cts_before_repair
write_db $::env(RESULTS_DIR)/4_1_cts_before_repair.odb
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_1_cts

# planned arrivals at the north port registers
# The north budgets (Clocking, in the specification) take every register that captures a north
# input no more than PORT_INPUT_LEAD ps ahead of fwd_clk at its port, and every register that drives
# a north output no more than PORT_OUTPUT_LAG ps after it, late at the slow corner. Clock gates that
# take a north input as their enable are timed as enables and are left out. The run stops where the
# tree misses the plan, before any routing.
proc port_register_clocks {paths side} {
  set names {}
  foreach path $paths {
    set pin [get_property $path $side]
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend names [get_full_name $clock_pin]
    }
  }
  return [lsort -unique $names]
}

set north_inputs [get_ports {tx_valid tx_data[*] tx_cfg rx_credit[*]}]
set north_outputs [get_ports {tx_ready tx_cfg_ready tx_credit[*] credit_reset rx_valid rx_data[*] rx_class[*] rx_last rx_abort rx_cfg}]
set input_clocks [port_register_clocks [find_timing_paths -from $north_inputs -path_delay max -group_path_count 100000 \
                                          -endpoint_path_count 1 -unique_paths_to_endpoint] endpoint]
set output_clocks [port_register_clocks [find_timing_paths -to $north_outputs -path_delay max -group_path_count 100000 \
                                           -endpoint_path_count 1000 -unique_paths_to_endpoint] startpoint]
set forwarded [get_property [get_ports $::env(FORWARDED_CLOCK_PORT)] arrival_max_rise]
set earliest 1e30
set latest -1e30
foreach name $input_clocks {
  set earliest [expr {min($earliest, [get_property [get_pins $name] arrival_max_rise])}]
}
foreach name $output_clocks {
  set latest [expr {max($latest, [get_property [get_pins $name] arrival_max_rise])}]
}
set input_lead [expr {$forwarded - $earliest}]
set output_lag [expr {$latest - $forwarded}]
puts [format "port registers: %d capture north inputs, the earliest %.1f ps ahead of fwd_clk (plan at most %d)" \
  [llength $input_clocks] $input_lead $::env(PORT_INPUT_LEAD)]
puts [format "port registers: %d drive north outputs, the latest %.1f ps after fwd_clk (plan at most %d)" \
  [llength $output_clocks] $output_lag $::env(PORT_OUTPUT_LAG)]
if {[llength $input_clocks] == 0 || [llength $output_clocks] == 0} {
  utl::error FLW 505 "no port registers found for the planned arrivals"
}
if {$input_lead > $::env(PORT_INPUT_LEAD) || $output_lag > $::env(PORT_OUTPUT_LAG)} {
  utl::error FLW 506 "the clock tree misses the planned arrivals at the north port registers"
}

# planned arrival at the receive capture
# The falling-edge capture flops hand each beat to registers and clock gates of the rising-edge
# pipeline half a period later. The budget of that half cycle takes the clock of each of those as
# no more than RECEIVE_CAPTURE_SKEW ps ahead of the capture flop's falling edge, the late launch
# against the early capture at the slow corner, which leaves the cones between them the rest
set capture_flops [get_cells -hier * -filter "ref_name =~ SDFL*"]
set half_period [expr {[get_property [get_clocks $::env(LINK_CLOCK)] period] / 2.0}]
set capture_skew -1e30
set capture_pair ""
foreach end [find_timing_paths -from $capture_flops -path_delay max -corner slow -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint] {
  set target [$end target_clk_edge]
  if {$target eq "NULL" || [get_name [$target clock]] ne $::env(LINK_CLOCK)} {
    continue
  }
  set start [get_property $end startpoint]
  set clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_register_clock == 1"]
  set launch [expr {[get_property $clock_pin arrival_max_fall] - $half_period}]
  set capture [sta::time_sta_ui [$end target_clk_delay]]
  if {$launch - $capture > $capture_skew} {
    set capture_skew [expr {$launch - $capture}]
    set capture_pair "[get_full_name $start] to [get_full_name [get_property $end endpoint]]"
  }
}
puts [format "receive capture: %d flops, half-cycle skew at most %.1f ps, %s (plan at most %d)" \
  [llength $capture_flops] $capture_skew $capture_pair $::env(RECEIVE_CAPTURE_SKEW)]
if {$capture_pair eq "" || $capture_skew > $::env(RECEIVE_CAPTURE_SKEW)} {
  utl::error FLW 507 "the clock tree misses the planned arrival at the receive capture flops"
}
