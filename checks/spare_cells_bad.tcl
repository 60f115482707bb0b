read_db $::env(SPARE_LAYOUT)
set block [ord::get_db_block]
set case $::env(SPARE_BAD_CASE)

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "spare_cells_bad: no $name in $::env(SPARE_LAYOUT)"
    exit 1
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

switch -- $case {
  none {}
  removed {
    odb::dbInst_destroy [spare spare_tx_framer_0]
  }
  untied {
    [[spare spare_link_ctrl_0] findITerm A] disconnect
  }
  moved {
    # the whole island with its ties, to the south-west corner of the core, far from the class queues
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
      if {[regexp {^spare_class_3_\d+(_tie)?$} [$inst getName]]} {
        set location [$inst getLocation]
        $inst setLocation [expr {[$core xMin] + [lindex $location 0] % 5000}] [expr {[$core yMin] + [lindex $location 1] % 5000}]
      }
    }
  }
  clusters {
    # every cluster of rx_north to the south-west corner of the core, away from the unit's registers
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
      if {[regexp {^spare_rx_north_c\d+_\d+(_tie)?$} [$inst getName]]} {
        set location [$inst getLocation]
        $inst setLocation [expr {[$core xMin] + [lindex $location 0] % 5000}] [expr {[$core yMin] + [lindex $location 1] % 5000}]
      }
    }
  }
  unchained {
    set inst [spare spare_tx_framer_60]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect [$block findNet spare_tx_framer_60_low]
  }
  kept {
    # dont_touch on a spare flop ahead of the tree, which the tree builder would stop at
    [[ord::get_db_block] findInst spare_tx_framer_60] setDoNotTouch 1
  }
  leaf {
    # a buffer between the root net and a spare flop's clock pin, as a leaf of the tree, with the flop
    # left free
    set inst [spare spare_rx_checker_36]
    set clock [$inst findITerm CLK]
    set root [$clock getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] bad_leaf_buffer]
    set leaf [odb::dbNet_create $block bad_leaf_clock]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $root
    $clock disconnect
    $clock connect $leaf
    [$buffer findITerm Y] connect $leaf
  }
  slvt {
    set inst [spare spare_rx_checker_0]
    regsub {_R$} [[$inst getMaster] getName] _SL fast
    $inst swapMaster [[ord::get_db] findMaster $fast]
  }
  default {
    puts "spare_cells_bad: no case $case"
    exit 1
  }
}
# a database where the fault is a dont_touch, which a DEF does not keep
if {[string match *.odb $::env(SPARE_BAD_LAYOUT)]} {
  write_db $::env(SPARE_BAD_LAYOUT)
} else {
  write_def $::env(SPARE_BAD_LAYOUT)
}
