set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set spef_file $::env(PATHS_SPEF)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 50}]
set report_file $::env(PATHS_DIR)/worst_paths_${mode}_${corner}.rpt
set label "worst_paths: $mode $corner"

proc fail {message} {
  puts "$::label FAIL, $message"
  exit 1
}

foreach file [list $::env(PATHS_ODB) $spef_file $::env(PATHS_SDC)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# one corner per session, with its own libraries and parasitics
foreach lib $::env(PATHS_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PATHS_ODB)
read_spef $spef_file

# shift sets its port budgets against the mean arrival of the built tree, so the tree is
# timed with its parasitics before the constraints are read
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
if {[info exists ::env(PATHS_LAYOUT_SDC)] && $::env(PATHS_LAYOUT_SDC) ne ""} {
  source $::env(PATHS_LAYOUT_SDC)
}
set_propagated_clock [all_clocks]

# every net with a driver and a load must carry parasitics, while unused adder outputs drive
# nothing and are passed by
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

# unit of a path end, which is the first u_ level of the instance or the port's bus
proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return "port [regsub {\\?\[.*} [get_full_name $pin] {}]"
  }
  set cell [get_cells -of_objects $pin]
  set unit top
  foreach level [split [get_full_name $cell] .] {
    if {[string match u_* $level]} {
      set unit $level
      break
    }
  }
  if {[get_property $cell is_macro] && $unit ne "u_phy"} {
    append unit " macro"
  }
  return $unit
}

proc worst_ends {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $::count -endpoint_path_count 1 \
              -sort_by_slack {*}$args]
  set ranked [lmap end $ends {list [get_property $end slack] $end}]
  return [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$::count - 1}]] {lindex $item 1}]
}

proc report_groups {title delay ends} {
  if {[llength $ends] == 0} {
    set out [open $::report_file a]
    puts $out "\n$title: no constrained path"
    close $out
    puts "$::label $title: no constrained path"
    return
  }
  set groups [dict create]
  foreach end $ends {
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set key "[unit $start_pin] -> [unit $end_pin]"
    dict lappend groups $key [list [get_property $end slack] $start_pin $end_pin]
  }

  set out [open $::report_file a]
  puts $out "\n$title: worst [llength $ends] endpoints in [dict size $groups] groups\n"
  puts $out [format "%-60s %6s %12s" group paths "worst slack"]
  dict for {key paths} $groups {
    puts $out [format "%-60s %6d %12.1f" $key [llength $paths] [lindex $paths 0 0]]
  }
  puts $out [format "\n%10s  %s" slack "endpoint and startpoint"]
  foreach end $ends {
    puts $out [format "%10.1f  %s %s" [get_property $end slack] [get_full_name [get_property $end endpoint]] \
      [get_full_name [get_property $end startpoint]]]
  }
  close $out

  dict for {key paths} $groups {
    lassign [lindex $paths 0] slack start_pin end_pin
    set out [open $::report_file a]
    puts $out "\n$title, group $key: worst path"
    close $out
    report_checks -path_delay $delay -from $start_pin -to $end_pin \
      -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $::report_file
  }
  puts [format "$::label %s: worst %.1f ps, %d groups" $title [get_property [lindex $ends 0] slack] [dict size $groups]]
}

set out [open $report_file w]
puts $out "worst paths, mode $mode, corner $corner"
puts $out "database $::env(PATHS_ODB)"
puts $out "parasitics $spef_file"
puts $out "constraints $::env(PATHS_SDC)"
close $out

set setup_ends [worst_ends max]
set hold_ends [worst_ends min]
if {[llength $setup_ends] == 0 || [llength $hold_ends] == 0} {
  fail "no constrained path for setup or hold"
}
report_groups "setup" max $setup_ends
report_groups "hold" min $hold_ends

# phy pins, with transmit pins as endpoints and receive pins as startpoints. Shift has no hold
# check at these pins, since the crossings between scan_clk and lclk are cut for hold
set phy_inputs [get_pins u_phy/* -filter "direction == input && name != refclk"]
set phy_outputs [get_pins u_phy/* -filter "direction == output && name != lclk"]
report_groups "setup to the phy" max [worst_ends max -to $phy_inputs]
report_groups "hold to the phy" min [worst_ends min -to $phy_inputs]
report_groups "setup from the phy" max [worst_ends max -from $phy_outputs]
report_groups "hold from the phy" min [worst_ends min -from $phy_outputs]
# paths through a set of cells, such as those that an ECO added
if {[info exists ::env(PATHS_THROUGH)] && $::env(PATHS_THROUGH) ne ""} {
  set through [get_pins -of_objects [get_cells $::env(PATHS_THROUGH)] -filter "direction == output"]
  if {[llength $through] == 0} {
    fail "no cell output matches $::env(PATHS_THROUGH)"
  }
  report_groups "setup through $::env(PATHS_THROUGH)" max [worst_ends max -through $through]
  report_groups "hold through $::env(PATHS_THROUGH)" min [worst_ends min -through $through]
}
puts "$label: report in $report_file"
