set odb_file $::env(PATH_CLASSES_ODB)
set sdc_file $::env(PATH_CLASSES_SDC)
set threshold $::env(PATH_CLASSES_SLACK)
set out_file $::env(PATH_CLASSES_OUT)
set label "path_classes:"

proc fail {message} {
  puts "$::label FAIL, $message"
  exit 1
}

if {![string is double -strict $threshold]} {
  fail "slack threshold '$threshold' is not a number of ps"
}
foreach file [list $odb_file $sdc_file] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# slow corner alone, since only setup is classed
foreach lib $::env(PATH_CLASSES_LIB_FILES) {
  read_liberty $lib
}
if {[sta::time_ui_sta 1] != 1e-12} {
  fail "the first library does not give times in ps"
}
read_db $odb_file

# constraints as the layout sessions read them after the tree
read_sdc $sdc_file
if {[info exists ::env(PATH_CLASSES_LAYOUT_SDC)] && $::env(PATH_CLASSES_LAYOUT_SDC) ne ""} {
  source $::env(PATH_CLASSES_LAYOUT_SDC)
}
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set_input_delay -clock [get_clocks $::env(FORWARDED_CLOCK_PORT)] -min [expr {-$::env(FORWARDED_CLOCK_OFFSET)}] \
  [get_ports {scan_in[*] tx_valid tx_data[*] tx_cfg rx_credit[*]}]
set_propagated_clock [all_clocks]

# parasitics from the global route where the database holds one
source $::env(LAYER_PARASITICS_FILE)
if {[grt::have_routes]} {
  set parasitics global_routing
} else {
  set parasitics placement
}
estimate_parasitics -$parasitics

# every endpoint below the threshold, and below zero for the failing count
set limit [expr {max($threshold, 0.0)}]
set ends [find_timing_paths -path_delay max -slack_max $limit -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]

# one path per endpoint pin, the worst where two groups hold the same pin
set worst [dict create]
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  if {![dict exists $worst $pin] || [get_property $end slack] < [get_property [dict get $worst $pin] slack]} {
    dict set worst $pin $end
  }
}

source [file join [file dirname [info script]] path_procs.tcl]

proc format_ps {value} {
  return [format %.1f $value]
}

set out [open $out_file w]
puts $out "database\t$odb_file"
puts $out "constraints\t$sdc_file"
puts $out "parasitics\t$parasitics"
puts $out "threshold\t[format_ps $threshold]"
puts $out [join {columns slack endpoint startpoint launch_clock launch_edge capture_clock capture_edge
  logic buffers inverters cell_delay wire_delay slvt_cells cells max_fanout launch_latency capture_latency} "\t"]

set failing 0
set failing_tns 0.0
set written 0
set ranked [lsort -real -index 0 [lmap {pin end} $worst {list [get_property $end slack] $end}]]
foreach item $ranked {
  lassign $item slack end
  if {$slack < 0} {
    incr failing
    set failing_tns [expr {$failing_tns + $slack}]
  }
  if {$slack >= $threshold} {
    continue
  }

  set start_pin [get_property $end startpoint]
  set end_pin [get_property $end endpoint]
  set path [$end path]
  set start [$path start_path]
  lassign [launch_edge $start] launch_clock launch_edge
  set start_clock [get_property $end startpoint_clock]
  if {$start_clock ne "NULL" && [get_name $start_clock] ne $launch_clock} {
    fail "launch clock $launch_clock of [get_full_name $start_pin] differs from its startpoint clock"
  }
  set capture_clock none
  set capture_edge none
  set capture_latency -
  set target [$end target_clk_edge]
  if {$target ne "NULL"} {
    set capture_clock [get_name [$target clock]]
    set capture_edge [edge_name [$target transition]]
    set capture_latency [format_ps [sta::time_sta_ui [$end target_clk_delay]]]
  }

  # launch latency, from the edge time to the clock pin of a register or memory. An input port is
  # launched at its clock's own source, which for the north inputs is the fwd_clk port
  set waveform [[get_clocks $launch_clock] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$launch_edge eq "rise" ? 0 : 1}]]]
  if {[$start_pin is_top_level_port]} {
    set source [lindex [[get_clocks $launch_clock] sources] 0]
    set launch_latency [format_ps [expr {[get_property $source arrival_max_$launch_edge] - $edge_time}]]
    set cell_delay 0.0
  } else {
    set clock_pin [launch_clock_pin $start_pin]
    if {$clock_pin eq "NULL"} {
      fail "startpoint [get_full_name $start_pin] has no clock-to-output arc"
    }
    set clock_arrival [get_property $clock_pin arrival_max_$launch_edge]
    set launch_latency [format_ps [expr {$clock_arrival - $edge_time}]]
    set cell_delay [expr {[get_property $start arrival] - $clock_arrival}]
  }

  # walk the data path: an output pin closes a cell arc and any other pin a wire. The launching
  # register's clock-to-output counts as cell delay, and an input's external delay as neither
  set logic 0
  set buffers 0
  set inverters 0
  set slvt 0
  set cells 0
  set max_fanout 0
  set wire_delay 0.0
  set previous NULL
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "NULL"} {
      set delay [expr {$arrival - $previous}]
      if {![$pin is_top_level_port] && [$pin is_driver]} {
        set cell_delay [expr {$cell_delay + $delay}]
      } else {
        set wire_delay [expr {$wire_delay + $delay}]
      }
    }
    set previous $arrival
    if {[$pin is_driver]} {
      set max_fanout [expr {max($max_fanout, [fanout $pin])}]
    }
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set instance [$pin instance]
    set master [$instance liberty_cell]
    incr cells
    if {[string match *_SL [$master name]]} {
      incr slvt
    }
    if {[get_full_name $pin] eq [get_full_name $start_pin]} {
      continue
    }
    if {[$master is_buffer]} {
      incr buffers
    } elseif {[$master is_inverter]} {
      incr inverters
    } else {
      incr logic
    }
  }

  puts $out [join [list [format_ps $slack] [get_full_name $end_pin] [get_full_name $start_pin] \
    $launch_clock $launch_edge $capture_clock $capture_edge $logic $buffers $inverters \
    [format_ps $cell_delay] [format_ps $wire_delay] $slvt $cells $max_fanout $launch_latency $capture_latency] "\t"]
  incr written
}

# the endpoint sum must agree with the timer's own totals
set wns [worst_slack -max]
set tns [total_negative_slack -max]
if {abs($tns - min($failing_tns, 0.0)) > 0.05 * max(1.0, $failing)} {
  fail "TNS of the failing endpoints, [format_ps $failing_tns] ps, differs from the timer's [format_ps $tns] ps"
}
puts $out "design\twns\t[format_ps $wns]\ttns\t[format_ps $tns]\tfailing\t$failing"
puts $out "end\t$written"
close $out
puts [format "$label WNS %.1f ps, TNS %.1f ps, %d failing endpoints, %d endpoints under %.1f ps in %s" \
  $wns $tns $failing $written $threshold $out_file]
