uplevel #0 [list source $::env(FLOORPLAN_PLAN_TCL)]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_in_slots {names slots} {
  if {[llength $names] != [llength $slots]} {
    utl::error FLW 920 "[llength $names] macros for [llength $slots] slots: $names"
  }
  foreach name $names slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }
}

# memories by master; the ingress queue's regfiles by their unit's name, and the class
# queues' in name order, which runs class by class and slice by slice
set rams [macros_of $block fakeram_256x64]
set regfiles [macros_of $block fakeregfile_64x64]
set ingress [lsearch -all -inline -glob $regfiles $::env(INGRESS_QUEUE_PATTERN)]
set classes [lsearch -all -inline -not -glob $regfiles $::env(INGRESS_QUEUE_PATTERN)]
set phy [macros_of $block d2d_phy]

place_in_slots $phy $::floorplan(phy)
place_in_slots $rams $::floorplan(retry_slots)
place_in_slots $ingress $::floorplan(ingress_slots)
place_in_slots $classes $::floorplan(class_slots)

# PHY halo: a blockage keeps cells out, and the instance's own halo keeps rows and taps out
lassign $::floorplan(phy_halo) hx0 hy0 hx1 hy1
lassign $::floorplan(phy_box) px0 py0 px1 py1
create_blockage -region [list $hx0 $hy0 $hx1 $hy1]
set phy_inst [$block findInst [lindex $phy 0]]
$phy_inst setHalo [to_dbu [expr {$px0 - $hx0}]] 0 [to_dbu [expr {$hx1 - $px1}]] [to_dbu [expr {$hy1 - $py1}]]

# no signal wires over the PHY below M7; M5 and M6 stay open over its pin face,
# where the wires and the grid meet the pins
set pin_floor $py1
foreach mterm [[$phy_inst getMaster] getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      set y [expr {$py0 + [$geometry yMin] / double([$block getDbUnitsPerMicron])}]
      if {$y < $pin_floor} {
        set pin_floor $y
      }
    }
  }
}
foreach layer {M1 M2 M3 M4 M5 M6} {
  set top [expr {$layer in {M5 M6} ? $pin_floor - 0.5 : $py1}]
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [to_dbu $px0] [to_dbu $py0] [to_dbu $px1] [to_dbu $top]
}

# opening in the upper grid over the PHY, which has supply bumps of its own
lassign $::floorplan(grid_opening) x0 y0 x1 y1
foreach layer {M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer] \
    [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
}

# pin channels beside the regfile columns stay half empty, for buffers and wires
foreach channel $::floorplan(channels) {
  create_blockage -region $channel -max_density 50
}
