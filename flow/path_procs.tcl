proc edge_name {symbol} {
  switch -- $symbol {
    ^ { return rise }
    v { return fall }
  }
  fail "unknown transition '$symbol'"
}

# launch clock and edge of a path start, read from its tag, such as "0 default ^max lclk v crpr_pin null"
proc launch_edge {start} {
  set tag [$start tag]
  if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) } $tag -> clock symbol]} {
    fail "start tag '$tag' of [get_full_name [$start pin]] not understood"
  }
  return [list $clock [edge_name $symbol]]
}

# clock pin that launches a register or memory output
proc launch_clock_pin {pin} {
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] eq "Reg Clk to Q"} {
      return [$edge from_pin]
    }
  }
  return NULL
}

set loads_of [dict create]
proc fanout {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set name [get_full_name $net]
  if {![dict exists $::loads_of $name]} {
    set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr count [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    dict set ::loads_of $name $count
  }
  return [dict get $::loads_of $name]
}
