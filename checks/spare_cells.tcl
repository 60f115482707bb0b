set failures {}
set notes {}

proc fail {text} {
  upvar #0 failures failures
  lappend failures $text
}

if {[catch {
  source $::env(SPARE_TABLE_TCL)
  set budget [spare_table $::env(SPARE_CELL_SPEC)]

  # the layout, as a database or as a DEF with its LEFs; only a database keeps dont_touch
  set layout $::env(SPARE_LAYOUT)
  if {![file exists $layout]} {
    error "no layout $layout"
  }
  if {[string match *.odb $layout]} {
    read_db $layout
    set keeps_dont_touch 1
  } else {
    foreach lef $::env(LEF_FILES) {
      read_lef $lef
    }
    read_def $layout
    set keeps_dont_touch 0
  }
  set block [ord::get_db_block]
  set units_per_um [$block getDbUnitsPerMicron]
  set reach [dict get $budget reach_um]
  set cluster_reach [dict get $budget cluster_reach_um]
  set flop [dict get $budget flop]
  set tie [dict get $budget tie]
  set tie_high [dict get $budget tie_high]

  # spares by island; every cell named spare_ belongs to an island of the table
  set island_names {}
  foreach island [dict get $budget islands] {
    lappend island_names [dict get $island name]
  }
  set found [dict create]
  set clusters [dict create]
  set ties [dict create]
  set highs [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set owner ""
    set tie_suffix ""
    set cluster ""
    foreach island $island_names {
      if {[regexp "^spare_${island}_(?:c(\\d+)_)?\\d+(_tie)?\$" $name -> cluster tie_suffix]} {
        set owner $island
        break
      }
      if {$name eq "spare_${island}_high"} {
        set owner $island
        set tie_suffix high
        break
      }
    }
    if {$owner eq ""} {
      fail "$name belongs to no island of the table"
    } elseif {$tie_suffix eq "high"} {
      dict set highs $owner $inst
    } elseif {$tie_suffix ne ""} {
      dict set ties $name $inst
    } elseif {$cluster ne ""} {
      dict lappend clusters $owner [list $cluster $inst]
    } else {
      dict lappend found $owner $inst
    }
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }

  proc group_centre {spares} {
    set sum_x 0.0
    set sum_y 0.0
    foreach spare $spares {
      lassign [centre $spare] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $spares]}] [expr {$sum_y / [llength $spares]}]]
  }

  # whether a cell of the given masters drives the net
  proc driver_matches {net pattern} {
    if {$net eq "NULL"} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match $pattern [[[$other getInst] getMaster] getName]]} {
        return 1
      }
    }
    return 0
  }

  # the output of a tie cell or of the spare's own tie, or no net, as against a driver of the chain
  proc driven_by_tie {net} {
    return [expr {$net eq "NULL" || [driver_matches $net TIE*]}]
  }

  # a flop whose clock pin a buffer drives, as the tree's leaves do; ahead of the tree the clock mux
  # drives the root net
  proc on_tree_leaf {flop} {
    return [driver_matches [[$flop findITerm CLK] getNet] BUF*]
  }

  proc check_spare {spare} {
    upvar #0 ties ties tie tie keeps_dont_touch keeps_dont_touch
    set spare_name [$spare getName]
    set master [[$spare getMaster] getName]
    set is_flop [string match SDF* $master]

    # threshold
    if {[string match *_ASAP7_75t_SL $master]} {
      fail "$spare_name is SLVT ($master)"
    }

    # inputs on the spare's own tie cell, except a flop's clock and scan pins, and outputs open
    set tie_inst [expr {[dict exists $ties ${spare_name}_tie] ? [dict get $ties ${spare_name}_tie] : "NULL"}]
    if {$tie_inst eq "NULL" || [[$tie_inst getMaster] getName] ne $tie} {
      fail "$spare_name has no tie cell ${spare_name}_tie of $tie"
    }
    foreach iterm [$spare getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        if {$is_flop && $pin eq "CLK"} {
          set clocked 0
          if {$net ne "NULL"} {
            foreach other [$net getITerms] {
              if {[$other isOutputSignal] && ![string match TIE* [[[$other getInst] getMaster] getName]]} {
                set clocked 1
              }
            }
          }
          if {!$clocked} {
            fail "$spare_name/CLK is on no clock net"
          }
          continue
        }
        if {$is_flop && $pin in {SI SE}} {
          if {[driven_by_tie $net] || ($pin eq "SI" && [llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0)} {
            fail "$spare_name/$pin is not on a scan chain"
          }
          continue
        }
        set tied 0
        if {$net ne "NULL" && $tie_inst ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [$other getInst] eq $tie_inst} {
              set tied 1
            }
          }
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [$other getInst] ne $tie_inst} {
              set tied 0
            }
          }
        }
        if {!$tied} {
          fail "$spare_name/$pin is not tied to its tie cell"
        }
      } elseif {[$iterm isOutputSignal]} {
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$is_flop && $loads == 0} {
          fail "$spare_name/$pin drives no scan chain"
        } elseif {!$is_flop && $loads > 0} {
          fail "$spare_name/$pin drives [$net getName]"
        }
      }
    }

    # dont_touch on gates and ties, and on flops once the tree clocks them through its buffers; a flop
    # on the root net ahead of the tree is free, since the tree builder stops at a dont_touch sink.
    # Only a database keeps dont_touch
    if {$keeps_dont_touch} {
      if {$is_flop && ![on_tree_leaf $spare]} {
        if {[$spare isDoNotTouch]} {
          fail "$spare_name is a dont_touch flop ahead of the tree"
        }
      } elseif {![$spare isDoNotTouch]} {
        fail "$spare_name is not dont_touch"
      }
      if {$tie_inst ne "NULL" && ![$tie_inst isDoNotTouch]} {
        fail "${spare_name}_tie is not dont_touch"
      }
    }
  }

  proc mix_text {mix} {
    return [join [lmap master [lsort [dict keys $mix]] {string cat [dict get $mix $master] " " $master}] {, }]
  }

  set cluster_count 0
  foreach island [dict get $budget islands] {
    set name [dict get $island name]
    set spares [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]

    # count and mix; the repair may size a spare flop up, since it drives a stretch of a chain
    set mix [dict create]
    foreach spare $spares {
      set master [[$spare getMaster] getName]
      if {[regexp {^SDFHx\d_ASAP7_75t_R$} $master]} {
        set master $flop
      }
      dict incr mix $master
    }
    dict for {master count} [dict get $island masters] {
      set have [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
      if {$have != $count} {
        fail "island $name has $have of $count $master"
      }
    }
    dict for {master count} $mix {
      if {![dict exists $island masters $master]} {
        fail "island $name has $count $master, which the table does not give it"
      }
    }

    # tie-high cell, the island's source of a logic 1
    set high [expr {[dict exists $highs $name] ? [dict get $highs $name] : "NULL"}]
    if {$high eq "NULL" || [[$high getMaster] getName] ne $tie_high} {
      fail "island $name has no tie-high cell spare_${name}_high of $tie_high"
    } else {
      foreach iterm [$high getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          fail "spare_${name}_high drives [[$iterm getNet] getName]"
        }
      }
      if {$keeps_dont_touch && ![$high isDoNotTouch]} {
        fail "spare_${name}_high is not dont_touch"
      }
    }
    if {[llength $spares] == 0} {
      continue
    }
    foreach spare $spares {
      check_spare $spare
    }

    # reach from the island's centre to each control register of its unit
    lassign [group_centre $spares] centre_x centre_y
    set registers [spare_control_registers $block [dict get $island unit] [dict get $budget control_bits]]
    if {[llength $registers] == 0} {
      fail "island $name: no control registers under [dict get $island unit]"
      continue
    }
    set farthest 0.0
    set farthest_name ""
    foreach register $registers {
      lassign [centre $register] x y
      set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $units_per_um}]
      if {$distance > $farthest} {
        set farthest $distance
        set farthest_name [spare_register_name [$register getName]]
      }
    }
    if {$farthest > $reach} {
      fail [format "island %s: control register %s lies %.1f um from the island, beyond %s um" \
        $name $farthest_name $farthest $reach]
    }
    lappend notes [format "spare_cells: %-12s %3d spares at (%.1f, %.1f) um, %3d control registers within %.1f um (%s)" \
      $name [llength $spares] [expr {$centre_x / $units_per_um}] [expr {$centre_y / $units_per_um}] \
      [llength $registers] $farthest $farthest_name]
    lappend notes "spare_cells: [format %-12s $name] mix [mix_text $mix]"

    # clusters of the unit, each with the cluster set, and every control register within reach of one
    set members [dict create]
    if {[dict exists $clusters $name]} {
      foreach entry [dict get $clusters $name] {
        dict lappend members [lindex $entry 0] [lindex $entry 1]
      }
    }
    if {[dict size $members] == 0} {
      fail "unit [dict get $island unit] has no control cluster"
      continue
    }
    set centres {}
    dict for {index cluster_spares} $members {
      set cluster_mix [dict create]
      foreach spare $cluster_spares {
        dict incr cluster_mix [[$spare getMaster] getName]
        check_spare $spare
      }
      if {[mix_text $cluster_mix] ne [mix_text [dict get $budget cluster_masters]]} {
        fail "cluster spare_${name}_c$index has [mix_text $cluster_mix], not the cluster set"
      }
      lappend centres [group_centre $cluster_spares]
    }
    incr cluster_count [dict size $members]
    set farthest 0.0
    set farthest_name ""
    foreach register $registers {
      lassign [centre $register] x y
      set nearest ""
      foreach point $centres {
        set distance [expr {(abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])) / $units_per_um}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $cluster_reach} {
        fail [format "unit %s: control register %s lies %.1f um from its nearest cluster, beyond %s um" \
          [dict get $island unit] [spare_register_name [$register getName]] $nearest $cluster_reach]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [spare_register_name [$register getName]]
      }
    }
    lappend notes [format "spare_cells: %-12s %3d clusters of %d spares, control registers within %.1f um of one (%s)" \
      $name [dict size $members] [llength [lindex [dict values $members] 0]] $farthest $farthest_name]
  }
  lappend notes "spare_cells: $cluster_count control clusters, every control register within $cluster_reach um of one of its unit"
  if {!$keeps_dont_touch} {
    lappend notes "spare_cells: a DEF keeps no dont_touch, which is not judged on $layout"
  }
} message]} {
  puts "spare_cells: FAIL, the check could not run: $message"
  exit 1
}

puts [join $notes "\n"]
if {[llength $failures] > 0} {
  puts [join [lmap failure $failures {string cat "spare_cells: " $failure}] "\n"]
  puts "spare_cells: FAIL, [llength $failures] faults on $::env(SPARE_LAYOUT)"
  exit 1
}
puts "spare_cells: PASS, [llength [dict get $budget islands]] islands as the specification gives them on $::env(SPARE_LAYOUT)"
