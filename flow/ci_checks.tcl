foreach lib $::env(CHECK_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(CHECK_SDC_FILE)

set block [ord::get_db_block]
set failures {}

# every endpoint timed
set report $::env(REPORT_DIR)/ci_unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set text [string trim [read $file]]
close $file
if {$text ne ""} {
  lappend failures "unconstrained endpoints, see $report"
}

# macros placed, fixed, inside the core, on the site grid, and clear of each other
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro $name is off the site grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# every supply pin on its net, and the grid whole from its pins to every macro
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
if {$open > 0} {
  lappend failures "$open supply pins are not on their nets"
}
# each macro's supply pins reached by vias of the grid on both nets
foreach inst $macros {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set pin_layers {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] != "NULL" && [[$iterm getNet] getName] eq $net} {
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            lappend pin_layers [[$geometry getTechLayer] getName]
          }
        }
      }
    }
    set vias 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach via [$swire getWires] {
        if {![$via isVia] || [$via xMin] < [$box xMin] || [$via xMax] > [$box xMax]
            || [$via yMin] < [$box yMin] || [$via yMax] > [$box yMax]} {
          continue
        }
        set definition [expr {[$via getTechVia] != "NULL" ? [$via getTechVia] : [$via getBlockVia]}]
        if {[[$definition getBottomLayer] getName] in $pin_layers} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend failures "$net pins of [$inst getName] have no via to the grid"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORT_DIR)/ci_grid_$net.rpt} message]} {
    lappend failures "grid of $net is not whole: $message"
  }
}

# threshold voltages: SLVT on at most the specification's share of the cells, and never on a flop
set standard 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    incr standard
    if {$flavour eq "SL"} {
      incr slvt
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend failures "flop [$inst getName] is SLVT"
      }
    }
  }
}
set slvt_share [expr {100.0 * $slvt / $standard}]
if {$slvt_share > $::env(SLVT_LIMIT_PCT)} {
  lappend failures [format "SLVT is %.1f%% of the cells, over %s%%" $slvt_share $::env(SLVT_LIMIT_PCT)]
}

set file [open $::env(REPORT_DIR)/ci_checks.txt w]
if {[llength $failures] == 0} {
  puts $file "ci checks passed: [llength $macros] macros"
} else {
  puts $file [join $failures "\n"]
}
close $file
if {[llength $failures] > 0} {
  puts "ci checks failed:\n[join $failures "\n"]"
  exit 1
}
puts [format "ci checks passed: %d macros legal, supply pins connected, every endpoint constrained, SLVT %.1f%%" \
  [llength $macros] $slvt_share]
