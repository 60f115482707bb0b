set out_dir $::env(POWER_OUT)

proc fail {message} {
  puts "power_window: FAIL, $message"
  exit 1
}

foreach file [list $::env(POWER_NETLIST) $::env(POWER_SDC) $::env(POWER_SPEF) $::env(POWER_VCD) $::env(POWER_CLOCKED)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# typical corner with the layout's parasitics
foreach lef $::env(POWER_LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)
read_sdc $::env(POWER_SDC)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns -capacitance pF

# activity of the dump, which holds the block's nets; the timer's own options hand each net's
# activity to the pins on it
read_vcd -scope $::env(POWER_SCOPE) {*}$::env(POWER_VCD_OPTIONS) $::env(POWER_VCD)
with_output_to_variable report {report_activity_annotation}
set stream [open $out_dir/annotation.txt w]
puts $stream $report
close $stream

# drivers that the parasitics leave out, with their loads and switching
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set stream [open $out_dir/parasitics.txt w]
foreach line [split $report "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    puts $stream $name
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] != 1} {
    set driver [get_ports -quiet $name]
  }
  if {[llength $driver] != 1} {
    fail "no pin or port $name, which the parasitics report names"
  }
  set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]]
  puts $stream "bare $name loads $loads density [lindex [get_property $driver activity] 0]"
}
close $stream

# power by group and by instance
report_power -format json -digits 6 > $out_dir/groups.json
report_power -instances [get_cells *] -format json -digits 6 > $out_dir/instances.json

# registers and memories, one a line with its clock pins
set clocked {}
set clock_pin_names {}
set stream [open $::env(POWER_CLOCKED)]
foreach line [split [read $stream] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] name pins
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    fail "no instance $name in $::env(POWER_NETLIST)"
  }
  lappend clocked $cell
  lappend clock_pin_names $pins
}
close $stream
if {[llength $clocked] == 0} {
  fail "no registers or memories listed in $::env(POWER_CLOCKED)"
}

# their clock pins with slew and activity, and every other pin with its duty
set stream [open $out_dir/clock_pins.txt w]
set clock_pins 0
set clock_pins_read 0
set held {}
foreach cell $clocked clocks $clock_pin_names {
  set found 0
  foreach pin [get_pins -of_objects $cell] {
    set activity [get_property $pin activity]
    if {[get_property $pin name] ni $clocks} {
      lappend held $pin [lindex $activity 1]
      continue
    }
    incr found
    incr clock_pins
    if {[lindex $activity 2] eq "vcd"} {
      incr clock_pins_read
    }
    puts $stream [join [list [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall] {*}$activity] \t]
  }
  if {$found != [llength $clocks]} {
    fail "[get_full_name $cell] has $found of its clock pins $clocks"
  }
}
close $stream
puts "power_window: clock pins of registers and memories $clock_pins, read from the dump $clock_pins_read"

# Every other pin of a register or memory keeps its duty and stops switching, so that only the
# internal power of the clock pins is left on these cells. The duties are all read before the
# first change, because each read after a change works out the activities again.
foreach {pin duty} $held {
  set_power_activity -pins $pin -density 0 -duty $duty
}
report_power -instances $clocked -format json -digits 6 > $out_dir/clock_only.json

puts "power_window: timer done, reports in $out_dir"
