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

# Islands keep out of bins under a placement blockage, because the pin channels' partial blockages
# keep their density low for routing. A cluster is a twentieth of an island and may stand under a
# partial blockage up to its density, which keeps the clusters near registers beside the channels
set blocked [dict create]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set density [expr {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 ? [$blockage getMaxDensity] / 100.0 : 0}]
  lassign [spare_bin [$box xMin] [$box yMin]] x0 y0
  lassign [spare_bin [expr {[$box xMax] - 1}] [expr {[$box yMax] - 1}]] x1 y1
  for {set column $x0} {$column <= $x1} {incr column} {
    for {set row_index $y0} {$row_index <= $y1} {incr row_index} {
      set key [list $column $row_index]
      if {![dict exists $blocked $key] || $density < [dict get $blocked $key]} {
        dict set blocked $key $density
      }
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

proc spare_distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# next free place of the group's rows, stepping around fixed cells and spares already placed
proc spare_place {inst} {
  upvar 1 slots slots slot slot x x y y right right orient orient fixed fixed site_width site_width spare_boxes spare_boxes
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
        error "spare cells: group does not fit its bin"
      }
      lassign [lindex $slots $slot] y x right orient
    }
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend fixed [list $x $y [expr {$x + $width}]]
  lappend spare_boxes [list $x $y [expr {$x + $width}]]
  incr x $width
}

# One group of spares (an island or a cluster) in the nearest bin with room for it at 90% of its
# rows, in the rows nearest the target, each spare followed by its tie cell; returns the spares.
# An island takes whole bins only, and a cluster may also take a bin cut by a macro or a channel
proc spare_group {prefix masters target_x target_y {partial 0}} {
  upvar 1 block block capacity capacity used used blocked blocked core core bin_width bin_width \
    bin_height bin_height site_width site_width tie_master tie_master flop_name flop_name \
    clock_root clock_root spare_boxes spare_boxes

  set area 0
  set width 0
  foreach master $masters {
    incr area [expr {[$master getWidth] * [$master getHeight] + [$tie_master getWidth] * [$tie_master getHeight]}]
    incr width [expr {[$master getWidth] + [$tie_master getWidth]}]
  }

  set best ""
  set best_distance ""
  dict for {key free} $capacity {
    set limit 0.9
    if {[dict exists $blocked $key]} {
      set limit [expr {$partial ? 0.9 * [dict get $blocked $key] : 0}]
    }
    if {$limit == 0 || (!$partial && $free < 0.9 * $bin_width * $bin_height)} {
      continue
    }
    set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    if {$taken + $area > $limit * $free} {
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
    utl::error FLW 604 "spare cells: no free bin for $prefix"
  }
  dict incr used $best $area
  lassign $best column row_index
  set bin_x0 [expr {[$core xMin] + $column * $bin_width}]
  set bin_y0 [expr {[$core yMin] + $row_index * $bin_height}]
  set bin_x1 [expr {$bin_x0 + $bin_width}]

  # fixed cells and spares in the bin, which the group steps around
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && [string match CORE* [[$inst getMaster] getType]]} {
      set box [$inst getBBox]
      if {[$box xMax] > $bin_x0 && [$box xMin] < $bin_x1 &&
          [$box yMax] > $bin_y0 && [$box yMin] < $bin_y0 + $bin_height} {
        lappend fixed [list [$box xMin] [$box yMin] [$box xMax]]
      }
    }
  }
  foreach box $spare_boxes {
    lassign $box box_x0 box_y box_x1
    if {$box_x1 > $bin_x0 && $box_x0 < $bin_x1 && $box_y >= $bin_y0 && $box_y < $bin_y0 + $bin_height} {
      lappend fixed $box
    }
  }

  # rows of the bin nearest the target first, each from the target less half the group's width
  set start [expr {min(max($bin_x0, $target_x - $width / 2), $bin_x1 - min($width, $bin_width))}]
  set slots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bin_y0 && [$box yMin] < $bin_y0 + $bin_height &&
        [$box xMax] > $bin_x0 && [$box xMin] < $bin_x1} {
      set left [expr {max([$box xMin], $start)}]
      set left [expr {[$box xMin] + (($left - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      set full [expr {[$box xMin] + (($bin_x0 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
      set full [expr {max([$box xMin], $full)}]
      set row_right [expr {min([$box xMax], $bin_x1)}]
      set offset [expr {abs([$box yMin] + [$box dy] / 2 - $target_y)}]
      lappend slots [list $offset [$box yMin] $left $row_right [$row getOrient]]
      lappend slots [list [expr {$offset + $bin_height}] [$box yMin] $full $row_right [$row getOrient]]
    }
  }
  set slots [lmap slot [lsort -integer -index 0 $slots] {lrange $slot 1 end}]
  set slot 0
  lassign [lindex $slots 0] y x right orient

  set index 0
  set spares {}
  foreach master $masters {
    set spare [odb::dbInst_create $block $master ${prefix}_$index]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_${index}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_${index}_low]
    [$tie findITerm L] connect $tie_net
    set is_flop [expr {[$master getName] eq $flop_name}]
    foreach iterm [$spare getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ne "CLK" && !($is_flop && $pin in {SI SE})} {
        $iterm connect $tie_net
      }
    }
    $tie setDoNotTouch 1
    $tie_net setDoNotTouch 1

    # A dont_touch flop stops the tree builder, so flops stay free and take the root clock until the
    # tree is built (post_cts.tcl)
    if {$is_flop} {
      [$spare findITerm CLK] connect $clock_root
    } else {
      $spare setDoNotTouch 1
    }
    spare_place $spare
    spare_place $tie
    lappend spares $spare
    incr index
  }
  return $spares
}

proc spare_group_centre {spares} {
  set sum_x 0
  set sum_y 0
  foreach spare $spares {
    lassign [spare_centre $spare] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $spares]}] [expr {$sum_y / [llength $spares]}]]
}

set tie_master [spare_master [dict get $spare_budget tie]]
set tie_high_master [spare_master [dict get $spare_budget tie_high]]
set flop_name [dict get $spare_budget flop]
set reach [expr {[dict get $spare_budget reach_um] * $units_per_um}]
set cluster_reach [expr {[dict get $spare_budget cluster_reach_um] * $units_per_um}]
set cluster_masters {}
dict for {master_name count} [dict get $spare_budget cluster_masters] {
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend cluster_masters [spare_master $master_name]
  }
}
set spare_boxes {}
set spare_flops {}
set report {}

foreach island [dict get $spare_budget islands] {
  set name [dict get $island name]
  set unit [dict get $island unit]

  # centre of the unit's control registers, the point nearest to all of them
  set registers [spare_control_registers $block $unit [dict get $spare_budget control_bits]]
  if {[llength $registers] == 0} {
    utl::error FLW 603 "spare cells: no control registers under $unit"
  }
  set points [lmap register $registers {spare_centre $register}]
  set sums [lmap point $points {expr {[lindex $point 0] + [lindex $point 1]}}]
  set differences [lmap point $points {expr {[lindex $point 0] - [lindex $point 1]}}]
  set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
  set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]

  # island with its tie-high cell
  set masters {}
  dict for {master_name count} [dict get $island masters] {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend masters [spare_master $master_name]
    }
  }
  set spares [spare_group spare_$name $masters [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
  set high [odb::dbInst_create $block $tie_high_master spare_${name}_high]
  $high setDoNotTouch 1
  set last [[lindex $spares end] getBBox]
  set fixed $spare_boxes
  set slots [list [list [$last yMin] [$last xMax] [expr {[$last xMax] + 100 * $site_width}] [[lindex $spares end] getOrient]]]
  set slot 0
  lassign [lindex $slots 0] y x right orient
  spare_place $high
  foreach spare $spares {
    if {[[$spare getMaster] getName] eq $flop_name} {
      lappend spare_flops $spare
    }
  }

  lassign [spare_group_centre $spares] centre_x centre_y
  set farthest [tcl::mathfunc::max {*}[lmap point $points {spare_distance $point [list $centre_x $centre_y]}]]
  set line [format "spare cells: %-12s %3d spares at (%.1f, %.1f) um, %3d control registers of %s, farthest %.1f um" \
    $name [llength $spares] [expr {double($centre_x) / $units_per_um}] [expr {double($centre_y) / $units_per_um}] \
    [llength $registers] $unit [expr {double($farthest) / $units_per_um}]]
  if {$farthest > $reach} {
    append line ", beyond the reach of [dict get $spare_budget reach_um] um"
    utl::warn FLW 605 $line
  }
  puts $line
  lappend report $line

  # Control clusters by a greedy cover of the unit's control registers. The cover radius is kept
  # under the reach, because a cluster lands beside its target, and registers that a placed
  # cluster still misses are covered again with a smaller radius
  set centres {}
  set uncovered $points
  set radius [expr {$cluster_reach - 4 * $units_per_um}]
  set cluster 0
  for {set round 0} {$round < 4 && [llength $uncovered] > 0} {incr round} {
    set left $uncovered
    while {[llength $left] > 0} {
      set best_count 0
      foreach candidate $left {
        set count 0
        foreach point $left {
          if {[spare_distance $candidate $point] <= $radius} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best_count $count
          set best $candidate
        }
      }
      set cluster_spares [spare_group spare_${name}_c$cluster $cluster_masters {*}$best 1]
      lappend centres [spare_group_centre $cluster_spares]
      incr cluster
      set remaining {}
      foreach point $left {
        if {[spare_distance $best $point] > $radius} {
          lappend remaining $point
        }
      }
      set left $remaining
    }
    set uncovered {}
    foreach point $points {
      set nearest [tcl::mathfunc::min {*}[lmap centre $centres {spare_distance $point $centre}]]
      if {$nearest > $cluster_reach - 2 * $units_per_um} {
        lappend uncovered $point
      }
    }
    set radius [expr {$radius - 2 * $units_per_um}]
  }
  set nearest [lmap point $points {tcl::mathfunc::min {*}[lmap centre $centres {spare_distance $point $centre}]}]
  set farthest [tcl::mathfunc::max {*}$nearest]
  set beyond [llength [lsearch -all -integer -exact -not [lmap distance $nearest {expr {$distance > $cluster_reach}}] 0]]
  set line [format "spare cells: %-12s %3d clusters of %d spares, farthest control register %.1f um from a cluster" \
    $name $cluster [llength $cluster_masters] [expr {double($farthest) / $units_per_um}]]
  if {$beyond > 0} {
    append line ", $beyond beyond the reach of [dict get $spare_budget cluster_reach_um] um"
    utl::warn FLW 606 $line
  }
  puts $line
  lappend report $line
}

# The scan input or scan_out port that a chain's net feeds, through the buffers and inverters that the
# timing-driven placement may have put on it or shared with the functional path
proc spare_next_scan {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [spare_next_scan [$output getNet]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

# Spare flops join the chains that are shortest when they come, each between the two flops of a
# chain whose detour through it is shortest, so that the chains stay within one flop of each other.
# SI and SE come from the chain, and only D stays tied
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set next [spare_next_scan [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  while {$next ne "" && [string match *dbITerm* $next] && [$next getInst] ni $flops} {
    lappend flops [$next getInst]
    set net [[[$next getInst] findITerm QN] getNet]
    set next [expr {$net eq "NULL" ? "" : [spare_next_scan $net]}]
  }
  lappend chains $flops
}
foreach spare $spare_flops {
  set place [spare_centre $spare]
  set shortest [tcl::mathfunc::min {*}[lmap flops $chains {llength $flops}]]
  set best_distance ""
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]
    if {[llength $flops] != $shortest} {
      continue
    }
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set flop [lindex $flops $index]
      if {![string match SDFH* [[$flop getMaster] getName]]} {
        continue
      }
      set distance [spare_distance $place [spare_centre $flop]]
      if {$index + 1 < [llength $flops]} {
        set following [spare_centre [lindex $flops [expr {$index + 1}]]]
        incr distance [expr {[spare_distance $place $following] - [spare_distance [spare_centre $flop] $following]}]
      }
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best_chain $chain
        set best_index $index
      }
    }
  }
  if {$best_distance eq ""} {
    utl::error FLW 607 "spare cells: no rising-edge flop on a chain for [$spare getName]"
  }

  # the spare takes the place of the next scan input (or scan_out) on its net
  set flops [lindex $chains $best_chain]
  set after [lindex $flops $best_index]
  set next [spare_next_scan [[$after findITerm QN] getNet]]
  if {$next eq ""} {
    utl::error FLW 608 "spare cells: the chain after [$after getName] reaches no scan input"
  }
  set chain_net [$next getNet]
  set scan_net [odb::dbNet_create $block [$spare getName]_scan]
  [$spare findITerm QN] connect $scan_net
  $next disconnect
  $next connect $scan_net
  [$spare findITerm SI] connect $chain_net
  [$spare findITerm SE] connect [[$after findITerm SE] getNet]

  # a net named after a scan port must stay on that port, or the netlist and parasitics disagree
  if {[string match *dbBTerm* $next]} {
    $scan_net swapNetNames $chain_net
  }
  lset chains $best_chain [linsert $flops [expr {$best_index + 1}] $spare]
  lappend report [format "spare cells: %s on chain %d after %s, a detour of %.1f um" [$spare getName] $best_chain \
    [$after getName] [expr {double($best_distance) / $units_per_um}]]
}
set lengths [lmap flops $chains {llength $flops}]
set line "spare cells: [llength $spare_flops] spare flops stitched, chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
puts $line
lappend report $line

global_connect

set file [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $file [join $report "\n"]
close $file
