# link clock mux
# Synthesis maps the clock mux to an OA222 that takes lclk on two pins (B2, C2) and scan_clk on two
# (A2, C1). The sign-off timer then parts the launch and capture clocks ahead of the mux and gives
# the tree no reconvergence credit, which cost 32 ps of setup and of hold at the slow corner. The
# cell is replaced by an AO22 on which each clock has one pin: lclk & !test_mode | scan_clk & test_mode
set db [ord::get_db]
set block [ord::get_db_block]
set lclk_net [[[$block findInst $::env(PHY_INSTANCE)] findITerm $::env(PHY_CLOCK_PIN)] getNet]
set test_net [[$block findBTerm $::env(TEST_MODE_PORT)] getNet]

set mux NULL
foreach iterm [$lclk_net getITerms] {
  if {[[$iterm getInst] getName] ne $::env(PHY_INSTANCE)} {
    if {$mux ne "NULL" && $mux ne [$iterm getInst]} {
      utl::error FLW 511 "lclk reaches more than one cell ahead of the tree"
    }
    set mux [$iterm getInst]
  }
}
if {$mux eq "NULL"} {
  utl::error FLW 512 "no clock mux behind $::env(PHY_INSTANCE)/$::env(PHY_CLOCK_PIN)"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

set master [[$mux getMaster] getName]
set select_n [pin_net $mux A1]
set scan_net [pin_net $mux A2]
set inverter NULL
if {$select_n ne "NULL"} {
  foreach iterm [$select_n getITerms] {
    if {[$iterm isOutputSignal]} {
      set inverter [$iterm getInst]
    }
  }
}
if {![string match OA222x* $master]
    || [pin_net $mux B1] ne $test_net || [pin_net $mux B2] ne $lclk_net
    || [pin_net $mux C1] ne $scan_net || [pin_net $mux C2] ne $lclk_net
    || $inverter eq "NULL" || ![string match INVx* [[$inverter getMaster] getName]]
    || [pin_net $inverter A] ne $test_net} {
  utl::error FLW 513 "clock mux [$mux getName] ($master) is not the OA222 that this step replaces"
}

set name [$mux getName]
set output [pin_net $mux Y]
set location [$mux getLocation]
odb::dbInst_destroy $mux
set replacement [odb::dbInst_create $block [$db findMaster $::env(CLOCK_MUX_CELL)] $name]
$replacement setLocation {*}$location
foreach {pin net} [list A1 $lclk_net A2 $select_n B1 $scan_net B2 $test_net Y $output] {
  [$replacement findITerm $pin] connect $net
}
puts "clock mux: $name now $::env(CLOCK_MUX_CELL), lclk on A1 and $::env(TEST_CLOCK_PORT) on B1"
