source $::env(SPARE_TABLE_TCL)
set spare_budget [spare_table $::env(SPARE_CELL_SPEC)]
set block [ord::get_db_block]
set units_per_um [$block getDbUnitsPerMicron]

# link clock root, the clock mux output that the tree is built from
set phy_clock [[$block findInst $::env(PHY_INSTANCE)] findITerm $::env(PHY_CLOCK_PIN)]
set clock_root NULL
set root_loads 0
foreach load [[$phy_clock getNet] getITerms] {
  if {[$load getInst] eq [$phy_clock getInst]} {
    continue
  }
  foreach output [[$load getInst] getITerms] {
    set net [$output getNet]
    if {[$output isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > $root_loads} {
      set clock_root $net
      set root_loads [llength [$net getITerms]]
    }
  }
}
if {$clock_root eq "NULL"} {
  utl::error FLW 601 "spare cells: no clock mux behind [$phy_clock getName]"
}

# free area of each bin of 20 rows by 100 sites, from the rows and the global placement
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bin_height [expr {20 * $row_height}]
set bin_width [expr {100 * $site_width}]
set core [$block getCoreArea]
set capacity [dict create]
set used [dict create]

proc spare_bin {x y} {
  upvar 1 core core bin_width bin_width bin_height bin_height
  return [list [expr {($x - [$core xMin]) / $bin_width}] [expr {($y - [$core yMin]) / $bin_height}]]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [spare_bin [$box xMin] [$box yMin]] first row_index
  lassign [spare_bin [expr {[$box xMax] - 1}] [$box yMin]] last
  for {set column $first} {$column <= $last} {incr column} {
    set left [expr {max([$box xMin], [$core xMin] + $column * $bin_width)}]
    set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin_width)}]
    dict incr capacity [list $column $row_index] [expr {($right - $left) * [$box dy]}]
  }
}
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  set key [spare_bin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict incr used $key [expr {[$box dx] * [$box dy]}]
}

# Bins under a placement blockage are left out, because the pin channels' partial blockages
# keep their density low for routing
set blocked [dict create]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lassign [spare_bin [$box xMin] [$box yMin]] x0 y0
  lassign [spare_bin [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] x1 y1
  for {set column $x0} {$column <= $x1} {incr column} {
    for {set row_index $y0} {$row_index <= $y1} {incr row_index} {
      dict set blocked [list $column $row_index] 1
    }
  }
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 602 "spare cells: no cell $name in the kit"
  }
  return $master
}

proc spare_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# next free place of the island's rows, stepping around fixed cells
proc spare_place {inst} {
  upvar 1 slots slots slot slot x x y y right right orient orient fixed fixed site_width site_width
  set width [[$inst getMaster] getWidth]
  while {1} {
    set clear 1
    foreach box $fixed {
      lassign $box fixed_x0 fixed_y fixed_x1
      if {$fixed_y == $y && $fixed_x0 < $x + $width && $fixed_x1 > $x} {
        set x [expr {$fixed_x1 + (($site_width - ($fixed_x1 - $x) % $site_width) % $site_width)}]
        set clear 0
      }
    }
    if {$clear && $x + $width <= $right} {
      break
    }
    if {$clear} {
      incr slot
      if {$slot >= [llength $slots]} {
        error "spare cells: island does not fit its bin"
      }
      lassign [lindex $slots $slot] y x right orient
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x $width
}

set tie_master [spare_master [dict get $spare_budget tie]]
set flop_name [dict get $spare_budget flop]
set reach [expr {[dict get $spare_budget reach_um] * $units_per_um}]
set report {}

foreach island [dict get $spare_budget islands] {
  set name [dict get $island name]
  set unit [dict get $island unit]

  # centre of the unit's control registers, the point nearest to all of them
  set registers [spare_control_registers $block $unit [dict get $spare_budget control_bits]]
  if {[llength $registers] == 0} {
    utl::error FLW 603 "spare cells: no control registers under $unit"
  }
  set sums {}
  set differences {}
  foreach register $registers {
    lassign [spare_centre $register] x y
    lappend sums [expr {$x + $y}]
    lappend differences [expr {$x - $y}]
  }
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
  set target_x [expr {($sum + $difference) / 2}]
  set target_y [expr {($sum - $difference) / 2}]

  # cells of the island, each spare followed by its tie cell
  set cells {}
  set area 0
  dict for {master_name count} [dict get $island masters] {
    set master [spare_master $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells $master
      incr area [expr {[$master getWidth] * [$master getHeight] + [$tie_master getWidth] * [$tie_master getHeight]}]
    }
  }

  # the nearest whole bin with room for the island at 90% of its rows
  set best ""
  set best_distance ""
  dict for {key free} $capacity {
    if {[dict exists $blocked $key] || $free < 0.9 * $bin_width * $bin_height} {
      continue
    }
    set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    if {$taken + $area > 0.9 * $free} {
      continue
    }
    lassign $key column row_index
    set x [expr {[$core xMin] + $column * $bin_width + $bin_width / 2}]
    set y [expr {[$core yMin] + $row_index * $bin_height + $bin_height / 2}]
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $key
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 604 "spare cells: no free bin for island $name"
  }
  dict incr used $best $area
  lassign $best column row_index
  set bin_x0 [expr {[$core xMin] + $column * $bin_width}]
  set bin_y0 [expr {[$core yMin] + $row_index * $bin_height}]

  # fixed cells in the bin, which the island steps around
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [string match CORE* [[$inst getMaster] getType]]} {
      set box [$inst getBBox]
      if {[$box xMax] > $bin_x0 && [$box xMin] < $bin_x0 + $bin_width &&
          [$box yMax] > $bin_y0 && [$box yMin] < $bin_y0 + $bin_height} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax]]
      }
    }
  }

  # rows of the bin from the bottom, filled left to right
  set slots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bin_y0 && [$box yMin] < $bin_y0 + $bin_height &&
        [$box xMax] > $bin_x0 && [$box xMin] < $bin_x0 + $bin_width} {
      set left [expr {max([$box xMin], $bin_x0)}]
      set left [expr {[$box xMin] + (($left - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      lappend slots [list [$box yMin] $left [expr {min([$box xMax], $bin_x0 + $bin_width)}] [$row getOrient]]
    }
  }
  set slots [lsort -integer -index 0 $slots]
  set slot 0
  lassign [lindex $slots 0] y x right orient

  set index 0
  set spares {}
  foreach master $cells {
    set spare [odb::dbInst_create $block $master spare_${name}_$index]
    set tie [odb::dbInst_create $block $tie_master spare_${name}_${index}_tie]
    set tie_net [odb::dbNet_create $block spare_${name}_${index}_tie]
    [$tie findITerm L] connect $tie_net
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
        $iterm connect $tie_net
      }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    # A dont_touch flop stops the tree builder, so flops stay free and take the root clock
    if {[$master getName] eq $flop_name} {
      [$spare findITerm CLK] connect $clock_root
    } else {
      $spare setDoNotTouch 1
    }
    spare_place $spare
    spare_place $tie
    lappend spares $spare
    incr index
  }

  # island centre and the farthest control register
  set sum_x 0
  set sum_y 0
  foreach spare $spares {
    lassign [spare_centre $spare] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $spares]}]
  set centre_y [expr {$sum_y / [llength $spares]}]
  set farthest 0
  foreach register $registers {
    lassign [spare_centre $register] x y
    set farthest [expr {max($farthest, abs($x - $centre_x) + abs($y - $centre_y))}]
  }
  set line [format "spare cells: %-12s %3d spares at (%.1f, %.1f) um, %3d control registers of %s, farthest %.1f um" \
    $name [llength $spares] [expr {double($centre_x) / $units_per_um}] [expr {double($centre_y) / $units_per_um}] \
    [llength $registers] $unit [expr {double($farthest) / $units_per_um}]]
  if {$farthest > $reach} {
    append line ", beyond the reach of [dict get $spare_budget reach_um] um"
    utl::warn FLW 605 $line
  }
  puts $line
  lappend report $line
}

global_connect

set file [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $file [join $report "\n"]
close $file
