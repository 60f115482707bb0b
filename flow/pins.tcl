uplevel #0 [list source $::env(FLOORPLAN_PLAN_TCL)]
lassign $::floorplan(die) - die_y0 - die_y1

proc port_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc ports_matching {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -command {apply {{a b} {expr {[port_index $a] - [port_index $b]}}}} $names]
}

# M5 tracks start 12 nm from the die corner at a 48 nm pitch
proc on_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

# spread a row of ports evenly over a span of an edge, each on an M5 track
proc place_row {names x_start x_end y} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {$count > 1 ? ($x_end - $x_start) / ($count - 1) : 0}]
  if {$count > 1 && $step < 0.096} {
    utl::error FLW 901 "[llength $names] pins do not fit between $x_start and $x_end"
  }
  set index 0
  foreach name $names {
    set x [on_track [expr {$x_start + $index * $step}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# south edge: test, clock and reset pins in the two flanks beside the PHY
set scan_in [ports_matching scan_in*]
set scan_out [ports_matching scan_out*]
set half [expr {[llength $scan_in] / 2}]
set south_west {}
set south_east {}
for {set chain 0} {$chain < [llength $scan_in]} {incr chain} {
  set side [expr {$chain < $half ? "south_west" : "south_east"}]
  lappend $side [lindex $scan_in $chain] [lindex $scan_out $chain]
}
lappend south_west {*}[ports_matching refclk] {*}[ports_matching rst_n]
lappend south_east {*}[ports_matching scan_clk] {*}[ports_matching scan_en] {*}[ports_matching test_mode]
place_row $south_west {*}$::floorplan(south_west_pins) $die_y0
place_row $south_east {*}$::floorplan(south_east_pins) $die_y0

# north edge: transmit and receive data interleaved by byte, control in the middle
set south_names [concat $south_west $south_east]
set tx_data [ports_matching tx_data*]
set rx_data [ports_matching rx_data*]
set control {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $south_names $name] < 0 && [lsearch -exact $tx_data $name] < 0
      && [lsearch -exact $rx_data $name] < 0 && $name ne "fwd_clk"} {
    lappend control $name
  }
}
set control [lsort -dictionary $control]
set middle [expr {[llength $control] / 2}]
set control [linsert $control $middle {*}[ports_matching fwd_clk]]

set bytes [expr {[llength $tx_data] / 8}]
set north {}
for {set byte 0} {$byte < $bytes} {incr byte} {
  if {$byte == $bytes / 2} {
    lappend north {*}$control
  }
  lappend north {*}[lrange $tx_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
  lappend north {*}[lrange $rx_data [expr {8 * $byte}] [expr {8 * $byte + 7}]]
}
place_row $north {*}$::floorplan(north_pins) $die_y1

if {![all_pins_placed]} {
  utl::error FLW 902 "some ports have no place in the pin plan"
}
