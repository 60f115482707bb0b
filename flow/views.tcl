set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)

foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]

# parasitics of this corner; the kit has one set of extraction rules for every corner. The timer
# takes the extracted values only from the file, as in the flow's final report
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $view_dir/${design}_${corner}.spef
read_spef $view_dir/${design}_${corner}.spef

# forwarded clock against the mean register arrival, with this corner alone loaded
set registers [get_pins -of_objects [get_cells -hier *] -filter "is_register_clock == 1"]
set total 0.0
set count 0
foreach pin $registers {
  if {![string match u_phy/* [get_full_name $pin]]} {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
}
set port_driver [get_pins -of_objects [get_nets -of_objects [get_ports fwd_clk]] -filter "direction == output"]
puts [format "views %s: mean register arrival %.1f ps, forwarded clock driver %.1f ps" $corner \
  [expr {$total / $count}] [get_property $port_driver arrival_max_rise]]

# timing model; the model counts the tree itself, so the source latency is taken out
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_${corner} $view_dir/${design}_${corner}.lib

# abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# timing at the PHY pins: transmit pins as endpoints, receive pins as startpoints
proc worst_slack {delay direction pins} {
  set path [lindex [find_timing_paths -path_delay $delay $direction $pins -group_path_count 1] 0]
  return [expr {[get_property $path slack] * 1.0}]
}

set phy_report $view_dir/${design}_${corner}_phy_pins.rpt
set tx_pins [get_pins {u_phy/tx_* u_phy/retrain}]
set rx_pins [get_pins {u_phy/rx_* u_phy/link_up}]
report_checks -path_delay max -to $tx_pins -format end -group_path_count 1000 > $phy_report
report_checks -path_delay min -to $tx_pins -format end -group_path_count 1000 >> $phy_report
report_checks -path_delay max -from $rx_pins -format end -group_path_count 1000 >> $phy_report
report_checks -path_delay min -from $rx_pins -format end -group_path_count 1000 >> $phy_report
puts [format "views %s: PHY transmit pins setup %.1f ps hold %.1f ps, receive pins setup %.1f ps hold %.1f ps" $corner \
  [worst_slack max -to $tx_pins] [worst_slack min -to $tx_pins] \
  [worst_slack max -from $rx_pins] [worst_slack min -from $rx_pins]]
