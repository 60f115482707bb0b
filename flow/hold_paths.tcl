set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
set label "hold_paths: $mode $corner"

proc fail {message} {
  puts "$::label FAIL, $message"
  exit 1
}

foreach file [list $::env(HOLD_ODB) $::env(HOLD_SPEF) $::env(HOLD_SDC) $::env(HOLD_INSTANCES)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# hold buffers, by the role that flow/cell_roles.py gives each instance of the final layout
set buffers {}
set stream [open $::env(HOLD_INSTANCES)]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 3} {
    fail "line not of name, master and role in $::env(HOLD_INSTANCES): $line"
  }
  lassign $fields name master role
  if {$role eq "hold repair, added"} {
    dict set buffers $name $master
  }
}
close $stream
if {[dict size $buffers] == 0} {
  fail "no hold buffers listed in $::env(HOLD_INSTANCES)"
}

# one corner per session, with its own libraries and parasitics
foreach lib $::env(HOLD_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HOLD_ODB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)

# Func is timed as post_cts.tcl gives it to the repair. scan_en is left free of its case analysis, so
# the scan inputs are timed on the link clock, and the input hold budget is tightened by the
# forwarded clock offset, which stands in for shift
if {$mode eq "func"} {
  if {[info exists ::env(HOLD_LAYOUT_SDC)] && $::env(HOLD_LAYOUT_SDC) ne ""} {
    source $::env(HOLD_LAYOUT_SDC)
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  set_input_delay -clock [get_clocks $::env(FORWARDED_CLOCK_PORT)] -min [expr {-$::env(FORWARDED_CLOCK_OFFSET)}] \
    [get_ports {scan_in[*] tx_valid tx_data[*] tx_cfg rx_credit[*]}]
}
set_propagated_clock [all_clocks]

# the path objects give seconds, the properties the libraries' picoseconds
proc ps {value} {
  return [format %.2f [expr {$value * 1e12}]]
}

# Launch is the early arrival at the startpoint's clock pin, of the edge that launched the data.
# A port has no clock pin, so its launch is the port's own arrival, which holds the clock's latency
# and the input delay
proc launch_arrival {end} {
  set start [$end startpoint]
  set first [lindex [$end points] 0]
  set data [$first arrival]
  if {[$start is_top_level_port]} {
    return [list port [ps $data]]
  }
  set cell [get_cells -of_objects $start]
  set best ""
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_min_$edge]
      if {$arrival eq "" || $arrival > [ps $data] + 0.01} {
        continue
      }
      if {$best eq "" || $arrival > [lindex $best 1]} {
        set best [list [get_full_name $pin] $arrival]
      }
    }
  }
  if {$best eq ""} {
    fail "no clock arrival at [get_full_name $cell] before its data at [ps $data] ps"
  }
  return $best
}

# The delay of the hold buffers on a path runs from the input of the first buffer of each run to the
# pin after the last one. The wire from the driver is left in, as it would stand without them
proc padding {end} {
  set total 0.0
  set count 0
  set run_start ""
  foreach point [$end points] {
    set pin [$point pin]
    set owner ""
    if {![$pin is_top_level_port]} {
      set owner [get_full_name [get_cells -of_objects $pin]]
    }
    if {[dict exists $::buffers $owner]} {
      if {$run_start eq ""} {
        set run_start [$point arrival]
      }
      if {[get_property $pin direction] eq "output"} {
        incr count
      }
    } elseif {$run_start ne ""} {
      set total [expr {$total + [$point arrival] - $run_start}]
      set run_start ""
    }
  }
  return [list [ps $total] $count]
}

proc worst_end {delay pin} {
  set ends [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Nominal arrivals, without the early and late derating, split a path's skew into the difference of
# arrival and the part that variation adds on the uncommon clock path
if {[info exists ::env(HOLD_DERATE)] && $::env(HOLD_DERATE) eq "none"} {
  unset_timing_derate
}

# the terms of a hold path's requirement, in the columns of the tables below
proc terms {end} {
  lassign [launch_arrival $end] launch_pin launch
  if {$launch_pin eq "port"} {
    set launch_pin [get_full_name [$end startpoint]]
  }
  set capture_pin -
  set target [$end target_clk_path]
  if {$target ne "NULL"} {
    set capture_pin [get_full_name [$target pin]]
  }
  set capture [ps [$end target_clk_arrival]]
  set crpr [ps [expr {-[$end check_crpr]}]]
  set library [ps [$end margin]]
  set required [ps [$end data_required_time]]
  set other [format %.2f [expr {$required - $capture + $crpr - $library}]]
  lassign [padding $end] pad padded_by
  return [list [get_full_name [$end endpoint]] [get_full_name [$end startpoint]] $launch_pin $launch \
    $capture_pin $capture $crpr $library $other $required [ps [$end data_arrival_time]] [ps [$end slack]] $pad $padded_by]
}

set header {buffer endpoint startpoint launch_pin launch capture_pin capture crpr library other required arrival slack padding padded_by setup_slack}

# the worst hold path through each buffer's output
set out [open $::env(HOLD_OUT) w]
puts $out [join $header \t]
set unconstrained 0
set setup [expr {[info exists ::env(HOLD_SETUP)] && $::env(HOLD_SETUP)}]
foreach name [dict keys $buffers] {
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    fail "no instance $name in $::env(HOLD_ODB)"
  }
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set end [worst_end min $output]
  if {$end eq "" || [$end is_unconstrained]} {
    incr unconstrained
    puts $out [join [concat $name [lrepeat [expr {[llength $header] - 1}] -]] \t]
    continue
  }
  set setup_slack -
  if {$setup} {
    set late [worst_end max $output]
    if {$late ne "" && ![$late is_unconstrained]} {
      set setup_slack [ps [$late slack]]
    }
  }
  puts $out [join [concat $name [terms $end] $setup_slack] \t]
}
close $out

# every scan input and memory input, padded or not, by its worst hold path
if {[info exists ::env(HOLD_ALL_OUT)] && $::env(HOLD_ALL_OUT) ne ""} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*"] -filter "lib_pin_name == SI"]
  set scan_inputs [llength $pins]
  foreach cell [get_cells *] {
    if {([get_property $cell is_macro] || [get_property $cell is_memory]) && [get_full_name $cell] ne $::env(PHY_INSTANCE)} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          lappend pins $pin
        }
      }
    }
  }
  if {$scan_inputs == 0 || [llength $pins] == $scan_inputs} {
    fail "$scan_inputs scan inputs and [expr {[llength $pins] - $scan_inputs}] memory inputs found"
  }
  set out [open $::env(HOLD_ALL_OUT) w]
  puts $out [join $header \t]
  set timed 0
  foreach pin $pins {
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
      if {![$end is_unconstrained] && ($worst eq "" || [$end slack] < [$worst slack])} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      continue
    }
    incr timed
    puts $out [join [concat - [terms $worst] -] \t]
  }
  close $out
  puts "$label: $timed of [llength $pins] scan and memory inputs timed, table in $::env(HOLD_ALL_OUT)"
}

puts "$label: [dict size $buffers] hold buffers, $unconstrained on no constrained path, table in $::env(HOLD_OUT)"
