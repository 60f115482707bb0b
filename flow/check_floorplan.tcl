foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
source $::env(FLOORPLAN_PLAN_TCL)

set block [ord::get_db_block]
set stage $::env(CHECK_STAGE)
set failures {}
set notes {}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[um [$box xMin]] < $x1 && [um [$box xMax]] > $x0 &&
                [um [$box yMin]] < $y1 && [um [$box yMax]] > $y0}]
}

proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set die [$block getDieArea]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]

# outline: aspect, and utilization where placement starts
set aspect [expr {$core_height / $core_width}]
set aspect_rounding [expr {$::floorplan(aspect) * (0.27 / $core_height + 0.108 / $core_width)}]
if {abs($aspect - $::floorplan(aspect)) > $aspect_rounding} {
  fail "aspect $aspect is not $::floorplan(aspect)"
}
lappend notes [format "core %.3f x %.3f um, aspect %.4f" $core_width $core_height $aspect]
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / ($core_width * $core_height)}]
  # the outline's grid snap, or the range that a held outline allows, and 0.2 points that the plan
  # cannot foresee: its estimate of the taps and the resizing that the floorplan step does
  set tolerance [expr {$::floorplan(utilization_tolerance) + 0.002}]
  if {abs($utilization - $::floorplan(utilization)) > $tolerance} {
    fail [format "utilization %.2f%% is not %.1f%% within %.2f points" \
      [expr {100 * $utilization}] [expr {100 * $::floorplan(utilization)}] [expr {100 * $tolerance}]]
  }
  lappend notes [format "utilization at the start of placement %.2f%%" [expr {100 * $utilization}]]
}

# macros: count, orientation against the side their pins face, and the PHY on the south edge
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  dict incr counts [$master getName]
  set box [$inst getBBox]
  set pin_x 0.0
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {$pin_x + [um [expr {[$pin xMin] + [$pin xMax]}]] / 2}]
    set pin_y [expr {$pin_y + [um [expr {[$pin yMin] + [$pin yMax]}]] / 2}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  set pin_y [expr {$pin_y / $pins}]
  set mid_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set mid_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[$master getName] eq "d2d_phy"} {
    if {$pin_y <= $mid_y} {
      fail "PHY pins do not face north ([$inst getOrient])"
    }
    if {[$box yMin] != [$core yMin]} {
      fail "PHY is not against the south edge"
    }
    if {abs($mid_x - [um [expr {([$core xMin] + [$core xMax]) / 2}]]) > 0.5} {
      fail "PHY is not centred"
    }
  } else {
    set faces_east [expr {$pin_x > $mid_x}]
    set west_half [expr {$mid_x < $centre_x}]
    if {$faces_east != $west_half} {
      fail "[$inst getName] ([$inst getOrient]) has its pins away from the centre"
    }
  }
}
foreach {master number} [list fakeram_256x64 4 fakeregfile_64x64 [expr {4 + 4 * $::env(NUM_CLASSES)}] d2d_phy 1] {
  if {![dict exists $counts $master] || [dict get $counts $master] != $number} {
    fail "expected $number of $master"
  }
}

# PHY keep-outs: halo without cells, blockage on M1 to M6, no M8 or M9 strap over it.
# Global placement leaves cells overlapping the halo's edge, as it does any blockage,
# so a placed design is legalized here first and judged as the next stage will see it.
if {$stage eq "placed"} {
  detailed_placement
}
lassign $::floorplan(phy_halo) hx0 hy0 hx1 hy1
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && [$inst isPlaced] && [overlaps [$inst getBBox] $hx0 $hy0 $hx1 $hy1]} {
    incr intruders
    if {$intruders <= 5} {
      lappend notes "cell [$inst getName] in the PHY halo"
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells in the PHY halo"
}
lassign $::floorplan(phy_box) px0 py0 px1 py1
foreach layer {M1 M2 M3 M4 M5 M6} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [um [$box xMin]] <= $px0 && [um [$box xMax]] >= $px1
        && [um [$box yMin]] <= $py0 && [um [$box yMax]] >= $py0 + 0.5 * ($py1 - $py0)} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing blockage on $layer over the PHY"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9} && [overlaps $box $px0 $py0 $px1 $py1]} {
        fail "[$net getName] strap on $layer over the PHY"
      }
    }
  }
}

# bump map: every feed point on an M9 strap of its own net
set file [open $::env(BUMP_FILE)]
set bump_text [read $file]
close $file
foreach net {VDD VSS} {
  if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $bump_text -> points]} {
    fail "the bump map has no feed points for $net"
    continue
  }
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
  }
  set off 0
  set count 0
  foreach {x y} [regexp -all -inline {\d+\.\d+} $points] {
    incr count
    set on 0
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
        set on 1
        break
      }
    }
    if {!$on} {
      incr off
    }
  }
  if {$off > 0} {
    fail "$off of $count feed points of $net lie off its M9 straps"
  }
  lappend notes "bump map: $count feed points of $net on its M9 straps"
}

# pins: signals on the north and south edges only, on M5, with the north edge sliced by byte
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set die_y0 [$die yMin]
set die_y1 [$die yMax]
set south_pattern {^(refclk|rst_n|scan_clk|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$}
set north_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] != "NULL" && [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    fail "port $name is not placed"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ne "M5"} {
    fail "port $name is on $layer"
  }
  if {[$box xMin] <= $die_x0 || [$box xMax] >= $die_x1} {
    fail "signal port $name on the east or west edge"
  }
  set edge [expr {[$box yMax] >= $die_y1 ? "north" : ([$box yMin] <= $die_y0 ? "south" : "inside")}]
  set wanted [expr {[regexp $south_pattern $name] ? "south" : "north"}]
  if {$edge ne $wanted} {
    fail "port $name is on the $edge edge, not the $wanted"
  }
  if {$edge eq "north"} {
    dict set north_x $name [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set bytes 32
for {set byte 0} {$byte < $bytes} {incr byte} {
  set tx [dict get $north_x "tx_data\[[expr {8 * $byte + 7}]\]"]
  set rx [dict get $north_x "rx_data\[[expr {8 * $byte}]\]"]
  if {$tx >= $rx} {
    fail "tx_data byte $byte does not precede rx_data byte $byte"
  }
  if {($byte < $bytes / 2) != ($rx < $centre_x)} {
    fail "data byte $byte is on the wrong half of the north edge"
  }
}
if {abs([dict get $north_x fwd_clk] - $centre_x) > 5.0} {
  fail "fwd_clk is not in the centre of the north edge"
}

# routing layers: signals up to M7, M8 and M9 for the supply alone
set config [open $::env(FLOW_CONFIG)]
set settings [read $config]
close $config
foreach {variable value} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M5} {
  if {![regexp -line "^export $variable = $value\$" $settings]} {
    fail "flow setting $variable is not $value"
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getSWires]] > 0} {
    fail "signal net [$net getName] has special wiring"
  }
  if {[$net getWire] != "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  fail "$routed signal nets are routed already, which this check does not cover"
}

# scan: every flop in one of the chains, balanced, enable on scan_en, no rising-edge flop into a falling-edge one
proc next_scan_flops {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {$depth < 32 && [regexp {^(BUF|INV|HB|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL"} {
          lappend found {*}[next_scan_flops [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth >= 32} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] != "NULL" && [reaches_port [$out getNet] $port [expr {$depth + 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

# the net's driver, back through buffers and inverters, is the port; inverters must pair up
proc driven_by_port {net port depth inverted} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [expr {!$inverted}]
    }
  }
  if {$depth >= 64} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set flip [expr {[regexp {INV} $master] ? !$inverted : $inverted}]
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] != "NULL"} {
          return [driven_by_port [$input getNet] $port [expr {$depth + 1}] $flip]
        }
      }
    }
  }
  return 0
}

set scan_flops 0
set scan_enable_open 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
    set enable [[$inst findITerm SE] getNet]
    if {$enable == "NULL" || ![driven_by_port $enable scan_en 0 0]} {
      incr scan_enable_open
    }
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    fail "flop [$inst getName] is no scan flop"
  }
}
if {$stage eq "placed"} {
  set seen [dict create]
  set lengths {}
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
      fail "scan_in\[$chain\] drives no chain"
      continue
    }
    set flops [next_scan_flops [$bterm getNet] 0]
    set length 0
    set falling 1
    set last {}
    while {[llength $flops] == 1} {
      set flop [lindex $flops 0]
      if {[dict exists $seen [$flop getName]]} {
        fail "flop [$flop getName] is in two chains or a loop"
        break
      }
      dict set seen [$flop getName] $chain
      incr length
      set last $flop
      set is_falling [string match SDFL* [[$flop getMaster] getName]]
      if {$is_falling && !$falling} {
        fail "chain $chain: rising-edge flop before falling-edge [$flop getName]"
      }
      set falling $is_falling
      set out [[$flop findITerm QN] getNet]
      set flops [expr {$out == "NULL" ? {} : [next_scan_flops $out 0]}]
    }
    if {[llength $flops] > 1} {
      fail "chain $chain forks"
    } elseif {$last eq ""} {
      fail "chain $chain holds no flop"
    } else {
      set out [[$last findITerm QN] getNet]
      if {$out == "NULL" || ![reaches_port $out "scan_out\[$chain\]" 0]} {
        fail "chain $chain ends at [$last getName] without reaching scan_out\[$chain\]"
      }
      if {$falling} {
        fail "chain $chain ends on the falling-edge flop [$last getName]"
      }
    }
    lappend lengths $length
  }
  if {[dict size $seen] != $scan_flops} {
    fail "chains hold [dict size $seen] of $scan_flops scan flops"
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {$longest - $shortest > 1} {
    fail "chains are not balanced: $shortest to $longest flops"
  }
  lappend notes "scan: [llength $lengths] chains of $shortest to $longest flops, $scan_flops flops"
}
if {$scan_enable_open > 0} {
  fail "$scan_enable_open scan flops without scan_en"
}

puts [join $notes "\n"]
if {[llength $failures] > 0} {
  puts "check_floorplan: FAILED on $::env(DEF_FILE)"
  puts [join $failures "\n"]
  exit 1
}
puts "check_floorplan: passed on $::env(DEF_FILE)"
