set odb_file $::env(CORRELATION_ODB)
set sdc_file $::env(CORRELATION_SDC)
set layout_sdc_file $::env(CORRELATION_LAYOUT_SDC)
set spef_file $::env(CORRELATION_SPEF)
set parasitics $::env(CORRELATION_PARASITICS)
set threshold $::env(CORRELATION_SLACK)
set out_file $::env(CORRELATION_OUT)
set label "setup_correlation:"

proc fail {message} {
  puts "$::label FAIL, $message"
  exit 1
}

if {![string is double -strict $threshold]} {
  fail "slack threshold '$threshold' is not a number of ps"
}
if {$parasitics ni {extracted global_routing placement}} {
  fail "parasitics '$parasitics' not known"
}
if {($parasitics eq "extracted") != ($spef_file ne "")} {
  fail "a SPEF is read for extracted parasitics and for no other"
}
foreach file [concat $odb_file $sdc_file $layout_sdc_file $spef_file] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# slow corner alone
foreach lib $::env(CORRELATION_LIB_FILES) {
  read_liberty $lib
}
if {abs([sta::time_ui_sta 1] - 1e-12) > 1e-15} {
  fail "the first library does not give times in ps"
}
read_db $odb_file

read_sdc $sdc_file
source $layout_sdc_file
set_propagated_clock [all_clocks]

# The final layout is timed as sign-off times it, with scan_en held low. A stage database is timed
# as the layout sessions time it, with scan_en free, since that is the slack its repair aimed at
if {$parasitics eq "extracted"} {
  read_spef $spef_file
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [$pin net]
      if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
        continue
      }
    }
    lappend unannotated $name
  }
  if {[llength $unannotated] > 0} {
    fail "[llength $unannotated] driver pins without parasitics in $spef_file, such as [lindex $unannotated 0]"
  }
} else {
  set scan_enable [get_ports -quiet $::env(SCAN_ENABLE_PORT)]
  if {[llength $scan_enable] != 1} {
    fail "no scan enable port '$::env(SCAN_ENABLE_PORT)'"
  }
  unset_case_analysis $scan_enable
  source $::env(LAYER_PARASITICS_FILE)
  if {$parasitics eq "global_routing" && ![grt::have_routes]} {
    fail "$odb_file holds no global route"
  }
  estimate_parasitics -$parasitics
}

set ends [find_timing_paths -path_delay max -slack_max $threshold -group_path_count 1000000 \
            -endpoint_path_count 1 -sort_by_slack]

# one path per endpoint pin, the worst where two groups hold the same pin
set worst [dict create]
foreach end $ends {
  set pin [get_full_name [get_property $end endpoint]]
  if {![dict exists $worst $pin] || [get_property $end slack] < [get_property [dict get $worst $pin] slack]} {
    dict set worst $pin $end
  }
}

proc format_ps {value} {
  return [format %.1f $value]
}

source [file join [file dirname [info script]] path_procs.tcl]

set out [open $out_file w]
puts $out "database\t$odb_file"
puts $out "parasitics\t$parasitics"
puts $out "threshold\t[format_ps $threshold]"
puts $out [join {columns slack endpoint startpoint launch_clock launch_edge capture_clock launch_latency
  capture_latency arrival required cells} "\t"]

set written 0
set ranked [lsort -real -index 0 [lmap {pin end} $worst {list [get_property $end slack] $end}]]
foreach item $ranked {
  lassign $item slack end
  if {$slack >= $threshold} {
    continue
  }
  set start_pin [get_property $end startpoint]
  set start [[$end path] start_path]
  lassign [launch_edge $start] launch_clock launch_edge

  set capture_clock none
  set capture_latency -
  set target [$end target_clk_edge]
  if {$target ne "NULL"} {
    set capture_clock [get_name [$target clock]]
    set capture_latency [format_ps [sta::time_sta_ui [$end target_clk_delay]]]
  }

  # launch latency, from the edge time to the clock pin of a register or memory, or to the clock's
  # own source for an input port
  set waveform [[get_clocks $launch_clock] waveform]
  set edge_time [sta::time_sta_ui [lindex $waveform [expr {$launch_edge eq "rise" ? 0 : 1}]]]
  if {[$start_pin is_top_level_port]} {
    set clock_pin [lindex [[get_clocks $launch_clock] sources] 0]
  } else {
    set clock_pin [launch_clock_pin $start_pin]
    if {$clock_pin eq "NULL"} {
      fail "startpoint [get_full_name $start_pin] has no clock-to-output arc"
    }
  }
  set launch_latency [format_ps [expr {[get_property $clock_pin arrival_max_$launch_edge] - $edge_time}]]

  # cells of the data path with their masters and loads, which show what changed between databases
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set instance [$pin instance]
    lappend cells "[get_full_name $instance]:[[$instance liberty_cell] name]:[fanout $pin]"
  }

  puts $out [join [list [format_ps $slack] [get_full_name [get_property $end endpoint]] [get_full_name $start_pin] \
    $launch_clock $launch_edge $capture_clock $launch_latency $capture_latency \
    [format_ps [sta::time_sta_ui [$end data_arrival_time]]] [format_ps [sta::time_sta_ui [$end data_required_time]]] \
    [join $cells " "]] "\t"]
  incr written
}

set wns [worst_slack -max]
puts $out "design\twns\t[format_ps $wns]"
puts $out "end\t$written"
close $out
puts [format "$label WNS %.1f ps, %d endpoints under %.1f ps with %s parasitics in %s" \
  $wns $written $threshold [string map {_ " "} $parasitics] $out_file]
