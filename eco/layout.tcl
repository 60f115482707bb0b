source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# extracted parasitics of the released layout, at each corner
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/start.spef
}
source $::env(STAGE_REPORT_TCL)
report_stage 8_linkdown_before

# state before the edits: master and place of every cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the registers that the change reads, by their RTL names; each has one match
proc register_output {pattern} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "linkdown: [llength $matches] registers match $pattern"
  }
  set inst [lindex $matches 0]
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "linkdown: [$inst getName] has no QN net"
  }
  puts "linkdown: [$inst getName] QN on [$net getName]"
  return $net
}

set init_pending_n [register_output {u_tx_packer.init_pending$*}]
set mode_pending_n [register_output {u_tx_packer.mode_pending$*}]
set init_sent_n [register_output {u_tx_framer.init_sent$*}]
set mode_sent_n [register_output {u_tx_framer.mode_sent$*}]
set link_init_n [register_output {u_link_ctrl.link_init$*}]
set link_active_n [register_output {u_link_ctrl.link_active$*}]

# Functional loads of a register output: every input pin on it but the scan inputs. A buffer or
# inverter that also feeds a scan input would carry the new logic into the chain, so it stops the script
proc functional_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || $pin eq "SE"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach sink [[$out getNet] getITerms] {
            if {[[$sink getMTerm] getName] eq "SI"} {
              error "linkdown: [$inst getName] on [$net getName] also feeds a scan input"
            }
          }
        }
      }
    }
    lappend loads $iterm
  }
  if {[llength $loads] == 0} {
    error "linkdown: [$net getName] has no functional load"
  }
  return $loads
}

# new cells and nets
set new_insts {}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}
proc new_cell {master_name name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "linkdown: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "linkdown: $master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::new_insts $inst
  return $inst
}
proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  puts "linkdown: [llength $loads] loads moved to [$net getName]"
}

# loads taken before the new cells join the nets
set init_loads [functional_loads $init_pending_n]
set mode_loads [functional_loads $mode_pending_n]
set init_sent_loads [functional_loads $init_sent_n]
set mode_sent_loads [functional_loads $mode_sent_n]

# A queued init flit starts only in init or active, and one dropped ends the request. The live term
# reads the link state in one gate, since it lies on the path to the ingress ready
set link_up_net [new_net linkdown_link_up]
set init_live_n [new_net linkdown_init_live_n]
set init_done_n [new_net linkdown_init_done_n]
new_cell AO21x2_ASAP7_75t_R linkdown_init_live [list A1 $link_init_n A2 $link_active_n B $init_pending_n Y $init_live_n]
new_cell NAND2x1_ASAP7_75t_R linkdown_up [list A $link_init_n B $link_active_n Y $link_up_net]
new_cell OA21x2_ASAP7_75t_R linkdown_init_done [list A1 $init_pending_n A2 $link_up_net B $init_sent_n Y $init_done_n]

# a queued mode flit starts only while active, and one dropped ends the request
set link_active_net [new_net linkdown_link_active]
set mode_live_n [new_net linkdown_mode_live_n]
set mode_done_n [new_net linkdown_mode_done_n]
new_cell OR2x2_ASAP7_75t_R linkdown_mode_live [list A $mode_pending_n B $link_active_n Y $mode_live_n]
new_cell INVx1_ASAP7_75t_R linkdown_active [list A $link_active_n Y $link_active_net]
new_cell OA21x2_ASAP7_75t_R linkdown_mode_done [list A1 $mode_pending_n A2 $link_active_net B $mode_sent_n Y $mode_done_n]

move_loads $init_loads $init_live_n
move_loads $mode_loads $mode_live_n
move_loads $init_sent_loads $init_done_n
move_loads $mode_sent_loads $mode_done_n

# each new cell starts at the mean of the cells it joins that have a place, and only new cells
# are legalized
remove_fillers
set placed_new {}
foreach inst $new_insts {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ([lsearch -exact $new_insts $other_inst] >= 0 && [lsearch -exact $placed_new $other_inst] < 0)} {
        continue
      }
      set box [$other_inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "linkdown: [$inst getName] joins no placed cell"
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst setPlacementStatus PLACED
  lappend placed_new $inst
}

global_connect
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  puts "linkdown: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
estimate_parasitics -placement
report_stage 8_linkdown_placed

# wires of every net on a new or moved cell are taken up and routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "linkdown: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_linkdown.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/8_linkdown_drc.rpt -verbose 1

# rows filled again, supplies joined
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
