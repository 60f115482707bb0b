# mean arrival at the registers, late at the slow corner and early at the fast one
proc mean_register_arrival {} {
  set late 0.0
  set early 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -hier *] -filter "is_register_clock == 1"] {
    if {[string match $::env(PHY_INSTANCE)/* [get_full_name $pin]]} {
      continue
    }
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    incr count
  }
  return [list [expr {$late / $count}] [expr {$early / $count}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
}

# the tree builder hangs the port's buffer on a leaf, so the port sees the register arrival plus the
# buffer and its wire
proc forwarded_clock_buffer {} {
  set net [[ord::get_db_block] findNet $::env(FORWARDED_CLOCK_PORT)]
  return [[net_driver $net] getInst]
}

proc tap_error {pin mean_late mean_early} {
  set late [expr {[get_property $pin arrival_max_rise] - $mean_late - $::env(FORWARDED_CLOCK_OFFSET)}]
  set early [expr {[get_property $pin arrival_min_rise] - $mean_early - $::env(FORWARDED_CLOCK_OFFSET)}]
  return [list [expr {max(abs($late), abs($early))}] $late $early]
}

# nets of the tree ahead of every clock gate, or the forwarded clock would stop with the gate,
# nearest to the port buffer first
proc tap_candidates {root_net port_buffer count} {
  set buffer_box [$port_buffer getBBox]
  set candidates {}
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set box [[[net_driver $net] getInst] getBBox]
    set distance [expr {abs([$box xCenter] - [$buffer_box xCenter]) + abs([$box yCenter] - [$buffer_box yCenter])}]
    lappend candidates [list $distance $net]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$load isOutputSignal] || [[$inst getMaster] getName] ni $::env(CTS_BUF_LIST)} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [lmap candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$count - 1}]] {lindex $candidate 1}]
}

# Shift times the data inputs against the mean register arrival, and the layout sessions time func
# alone, against fwd_clk. Their hold budget is tightened by the offset of fwd_clk after that mean,
# so that repair covers the inputs in both modes
proc shift_input_budget {offset} {
  set_input_delay -clock [get_clocks $::env(FORWARDED_CLOCK_PORT)] -min [expr {-$offset}] \
    [get_ports {scan_in[*] tx_valid tx_data[*] tx_cfg rx_credit[*]}]
}
