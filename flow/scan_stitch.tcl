set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# a first placement to stitch by, when the pins were all placed and the step had none
set placed 0
set movable 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr movable
    if {[$inst isPlaced]} {
      incr placed
    }
  }
}
if {$placed < $movable / 2} {
  global_placement -skip_io -density [place_density_with_lb_addon] \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 930 "no port $name"
  }
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block ${name}__net]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]__qn]
    $iterm connect $net
  }
  return $net
}

# a synchronizer's first stage loads straight from an input port
proc reads_input_port {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# the clock gate that drives a flop's clock pin, or the root
proc clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL"} {
    return root
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return root
}

set falling {}
set rising {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    lappend falling [list {*}[centre $inst] $inst]
  } elseif {[string match SDFH* $master]} {
    lappend rising [list {*}[centre $inst] $inst]
  }
}
set total [expr {[llength $falling] + [llength $rising]}]
if {$total < $chains} {
  utl::error FLW 931 "$total scan flops for $chains chains"
}

# chains in the order of their scan-in pins from west to east
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [[[$block findBTerm "scan_in\[$chain\]"] getBPins] getBBox]
  lappend order [list [$pin xMin] $chain]
}
set order [lsort -integer -index 0 $order]

# Falling-edge flops come first in each chain, so the only change of edge is a falling-edge
# flop into a rising-edge one: it launches half a scan period before the capture and
# needs no lockup latch. A rising-edge flop never feeds a falling-edge one, which
# would take the same bit in the same cycle.
set falling [lsort -integer -index 0 $falling]
set rising [lsort -integer -index 0 $rising]
set falling_taken 0
set rising_taken 0
set report {}
for {set strip 0} {$strip < $chains} {incr strip} {
  set chain [lindex $order $strip 1]
  set length [expr {($total * ($strip + 1)) / $chains - ($total * $strip) / $chains}]
  set falling_share [expr {([llength $falling] * ($strip + 1)) / $chains - $falling_taken}]
  set first_flops [lrange $falling $falling_taken [expr {$falling_taken + $falling_share - 1}]]
  incr falling_taken $falling_share
  set rest [expr {$length - $falling_share}]
  set strip_flops [lrange $rising $rising_taken [expr {$rising_taken + $rest - 1}]]
  incr rising_taken $rest

  # Each rising-edge flop is followed by the nearest flop behind the same clock gate, and the chain
  # moves to another gate's flops only when none is left there. A hop between two gated branches
  # sees the derate of both branches below their common point and takes a hold buffer.
  set remaining [dict create]
  foreach flop $strip_flops {
    dict lappend remaining [clock_group [lindex $flop 2]] $flop
  }
  set sequence [lsort -integer -index 1 $first_flops]
  set group ""
  if {[llength $sequence] > 0} {
    lassign [lindex $sequence end] x y
  } else {
    set pin [[[$block findBTerm "scan_in\[$chain\]"] getBPins] getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
  }
  while {[dict size $remaining] > 0} {
    if {[dict exists $remaining $group]} {
      set pools [list $group]
    } else {
      set pools [dict keys $remaining]
    }
    set best_distance ""
    foreach pool $pools {
      set index 0
      foreach flop [dict get $remaining $pool] {
        set distance [expr {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best_distance $distance
          set best_pool $pool
          set best_index $index
        }
        incr index
      }
    }
    set flops [dict get $remaining $best_pool]
    set flop [lindex $flops $best_index]
    set flops [lreplace $flops $best_index $best_index]
    if {[llength $flops] > 0} {
      dict set remaining $best_pool $flops
    } else {
      dict unset remaining $best_pool
    }
    lappend sequence $flop
    lassign $flop x y
    set group $best_pool
  }
  set insts {}
  foreach flop $sequence {
    lappend insts [lindex $flop 2]
  }

  # no chain ends on a synchronizer's first stage
  set last [expr {[llength $insts] - 1}]
  if {[reads_input_port [lindex $insts $last]]} {
    for {set index [expr {$last - 1}]} {$index >= $falling_share} {incr index -1} {
      if {![reads_input_port [lindex $insts $index]]} {
        set insts [lreplace $insts $index $index [lindex $insts $last] [lindex $insts $index]]
        set insts [lreplace $insts end end]
        break
      }
    }
  }

  # wire scan_in, the chain and scan_out
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $insts {
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$out getNet]
  if {$tied != "NULL"} {
    $out disconnect
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy $driver
        break
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $out connect $previous
  lappend report [format "chain %2d  flops %5d  falling %4d  first %s  last %s" $chain \
    [llength $insts] $falling_share [[lindex $insts 0] getName] [[lindex $insts end] getName]]
}

set file [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file [join $report "\n"]
close $file
puts [join $report "\n"]
