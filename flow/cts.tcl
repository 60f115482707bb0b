# tree root
# the timer reaches the registers through the phy's pll arc, but the tree builder stops at the
# phy's lclk pin, so the tree is built on the clock mux output instead of the clock's source port
set block [ord::get_db_block]
set phy_clock [[$block findInst $::env(PHY_INSTANCE)] findITerm $::env(PHY_CLOCK_PIN)]
set root_net NULL
set root_loads 0
foreach load [[$phy_clock getNet] getITerms] {
  set inst [$load getInst]
  if {$inst eq [$phy_clock getInst]} {
    continue
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if {![$output isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [llength [$net getITerms]]
    if {$loads > $root_loads} {
      set root_net $net
      set root_loads $loads
    }
  }
}
if {$root_net eq "NULL"} {
  utl::error FLW 501 "no clock mux found behind [$phy_clock getName]"
}
set ::clock_root_net [$root_net getName]
puts "clock tree root: net $::clock_root_net with $root_loads pins"

# test clock port
# the port stands under case analysis in func, so port buffering passed it by, and it met the
# clock mux directly
set scan_clock_loads [[$block findNet $::env(TEST_CLOCK_PORT)] getITerms]
if {[llength $scan_clock_loads] != 1 || ![string match BUF* [[[[lindex $scan_clock_loads 0] getInst] getMaster] getName]]} {
  insert_buffer -net $::env(TEST_CLOCK_PORT) -buffer_cell $::env(TEST_CLOCK_BUFFER) \
    -buffer_name $::env(TEST_CLOCK_PORT)_buffer -net_name $::env(TEST_CLOCK_PORT)_buffered
}

# for the tree builder alone the link clock starts at the mux output; post_cts.tcl reads the
# committed constraints again, which put it back on its port
set root_pin [get_pins -of_objects [get_nets $::clock_root_net] -filter "direction == output"]
set link_clock [get_clocks $::env(LINK_CLOCK)]
create_clock -name $::env(LINK_CLOCK) -period [get_property $link_clock period] $root_pin

# refclk is a clock of its own, since lclk is generated on the phy pin. Its only sink is the phy,
# and the tree builder would put a buffer ahead of the pll's reference input, so it is left out here
delete_clock [get_clocks $::env(REFERENCE_CLOCK)]

# tree arguments
set arguments [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST)]
if {[env_var_exists_and_non_empty CTS_CLUSTER_SIZE]} {
  lappend arguments -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {[env_var_exists_and_non_empty CTS_CLUSTER_DIAMETER]} {
  lappend arguments -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {[env_var_exists_and_non_empty CTS_TOOL_ARGS]} {
  lappend arguments {*}$::env(CTS_TOOL_ARGS)
}
set ::env(CTS_ARGS) $arguments
