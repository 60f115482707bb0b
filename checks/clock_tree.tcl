set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set label "clock_tree: $mode $corner"
set odb_file $::env(CLOCK_ODB)
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]

# limits in ps, the time unit of the kit's libraries
set insertion_limit 350.0
set skew_limit 80.0

# a net that feeds more sinks than this has not been split by a tree
set leaf_fanout_limit 64

proc fail {message} {
  puts "$::label FAIL, $message"
  exit 1
}

if {![file exists $odb_file]} {
  fail "no database $odb_file"
}
foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# parasitics
source $::env(CLOCK_PARASITICS)
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    fail "no parasitics file $spef_file"
  }
  read_spef $spef_file
  set parasitics "from $spef_file"

  # a clock net left out of the file would time as a bare pin, and so too early
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  set unannotated [lmap line [lrange [split $report "\n"] 1 end] {string trim $line}]
  set clock_nets [dict create]
  foreach net [get_nets -of_objects [get_pins -of_objects [get_cells -hier *] -filter "is_clock == 1"]] {
    dict set clock_nets [get_full_name $net] $net
  }
  set bare {}
  foreach net [dict values $clock_nets] {
    foreach driver [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                           [get_ports -quiet -of_objects $net -filter "direction == input"]] {
      if {[get_full_name $driver] in $unannotated} {
        lappend bare [get_full_name $driver]
      }
    }
  }
  if {[llength $bare] > 0} {
    fail "[llength $bare] clock nets have no parasitics in $spef_file, such as the one driven by [lindex $bare 0]"
  }
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# root of the tree: the phy's clock output in func, the test clock port in shift
if {$mode eq "func"} {
  set root [get_pins u_phy/lclk]
} else {
  set root [get_ports scan_clk]
}
if {[llength $root] != 1} {
  fail "no clock root for mode $mode"
}
set root_name [get_full_name $root]

# sinks: register clock pins and the clock pins of the memories, but not the phy's own
set sinks {}
foreach pin [get_pins -of_objects [get_cells -hier *] -filter "is_register_clock == 1"] {
  if {![string match u_phy/* [get_full_name $pin]]} {
    lappend sinks $pin
  }
}
foreach cell [get_cells -hier * -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock == 1"] {
    if {[get_property $pin is_register_clock] == 0} {
      lappend sinks $pin
    }
  }
}
if {[llength $sinks] == 0} {
  fail "no clock sinks found"
}

# a built tree leaves no net feeding a large share of the sinks
set leaves [dict create]
foreach pin $sinks {
  dict incr leaves [get_full_name [get_nets -of_objects $pin]]
}
set widest_net ""
set widest 0
dict for {net count} $leaves {
  if {$count > $widest} {
    set widest $count
    set widest_net $net
  }
}
if {$widest > $leaf_fanout_limit} {
  fail "no clock tree built in $odb_file: net $widest_net feeds $widest sinks directly"
}

# insertion from the root, on the edge that each sink captures on
set root_rise [get_property $root arrival_max_rise]
set root_fall [get_property $root arrival_max_fall]
set lowest 1e30
set highest -1e30
set unreached {}
foreach pin $sinks {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(DFFL|SDFL)} $cell]} {
    set arrival [get_property $pin arrival_max_fall]
    set origin $root_fall
  } else {
    set arrival [get_property $pin arrival_max_rise]
    set origin $root_rise
  }
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set insertion [expr {$arrival - $origin}]
  if {$insertion < $lowest} {
    set lowest $insertion
    set lowest_pin [get_full_name $pin]
  }
  if {$insertion > $highest} {
    set highest $insertion
    set highest_pin [get_full_name $pin]
  }
}
if {[llength $unreached] > 0} {
  fail "[llength $unreached] sinks not reached from $root_name, such as [lindex $unreached 0]"
}
set skew [expr {$highest - $lowest}]

puts [format "%s  %d sinks from %s, parasitics %s" $label [llength $sinks] $root_name $parasitics]
puts [format "%s  insertion %.1f ps (%s) to %.1f ps (%s), skew %.1f ps, widest leaf net %d sinks" \
  $label $lowest $lowest_pin $highest $highest_pin $skew $widest]

set faults {}
# the insertion limit counts from the phy's lclk pin and binds the functional tree; the test clock
# enters at scan_clk and its insertion is reported without a limit
if {$mode eq "func" && $corner eq "slow" && $highest > $insertion_limit} {
  lappend faults [format "insertion %.1f ps over %.0f ps" $highest $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend faults [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
}
if {[llength $faults] > 0} {
  fail [join $faults ", "]
}
puts "$label PASS"
