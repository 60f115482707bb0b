if {![file exists $::env(ODB_FILE)]} {
  puts "layout_netlist: no database $::env(ODB_FILE)"
  exit 1
}
read_db $::env(ODB_FILE)

# taps, fill and decaps carry no logic and have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
