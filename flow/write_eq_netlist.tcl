if {[info exists ::env(NETLIST_IN)]} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_verilog $::env(NETLIST_IN)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(ODB_FILE)
}
set block [ord::get_db_block]

# the copy for the equivalence proof has no scan outputs, which the RTL only ties low
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    set net [$bterm getNet]
    if {$net != "NULL"} {
      $net setDoNotTouch 0
      $bterm disconnect
    }
    odb::dbBTerm_destroy $bterm
  }
}

# taps carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_FILE)
