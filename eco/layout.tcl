source $::env(SCRIPTS_DIR)/load.tcl
load_design start.odb start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# the stage reports use placement parasitics; sign-off times the result on extracted ones
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(STAGE_REPORT_TCL)
report_stage 8_idle_before

# state before the edits: master and place of every cell
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Nets of release 3.0's layout that the change reads. Synthesis numbered them, so each is named
# with the pin that drives it and checked, and a rebuilt database with other numbers stops here
proc release_net {name driver pin} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "idle: no net $name in the start database"
  }
  set found 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string map {\\ ""} [[$iterm getInst] getName]] eq $driver && [[$iterm getMTerm] getName] eq $pin} {
      set found 1
    }
  }
  if {!$found} {
    error "idle: net $name is not driven by $driver/$pin"
  }
  return $net
}

proc release_pin {inst_name pin} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    error "idle: no instance $inst_name in the start database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "idle: $inst_name has no connected pin $pin"
  }
  return $iterm
}

# Registers by their RTL names. The scan flops have only QN, and a compare of two QN is the
# compare of the registers
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ ""} [$inst getName]]
    dict set registers [lindex [split $name \$] 0] $inst
  }
}
proc register_qn {name} {
  if {![dict exists $::registers $name]} {
    error "idle: no register $name in the start database"
  }
  set inst [dict get $::registers $name]
  set iterm [$inst findITerm QN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "idle: register $name has no QN net"
  }
  return [$iterm getNet]
}

# framer: the H1 beat, the wait and quiet decodes and the NAK and its send
set header1_sent [release_net u_tx_framer._1692_ u_tx_framer._4028_ Y]
set wait_full [release_net u_tx_framer._2607_ u_tx_framer._4851_ Y]
set quiet_full [release_net u_tx_framer._2694_ u_tx_framer._4938_ Y]
set local_nak [release_net _2341_ u_rx_checker._2727_ Y]
set nak_sent [release_net _3139_ u_tx_framer._3275_ Y]
set nak_sent_n [register_qn u_tx_framer.nak_sent]
set class_0_n [register_qn {u_tx_framer.credit_class[0]}]
set class_1_n [register_qn {u_tx_framer.credit_class[1]}]

# packer: the gate that holds back an idle flit, and the window's full bit
set idle_blocked_gate u_tx_packer._07001_
set flit_waiting [release_net _1769_ u_tx_ingress._2189_ Y]
set held_bytes [release_net u_tx_packer._01418_ u_tx_packer._06927_ Y]
set window_open [release_net u_retry_buffer._0054_ {u_retry_buffer.outstanding[5]$_SDFF_PP0_} QN]
if {[[release_pin $idle_blocked_gate C] getNet] ne $flit_waiting || [[release_pin $idle_blocked_gate D] getNet] ne $held_bytes} {
  error "idle: $idle_blocked_gate does not read flit_waiting on C and held_bytes on D"
}

# register inputs that take the new terms
set wait_d {}
foreach bit {0 1 2 3 4} {
  lappend wait_d [release_pin "u_tx_framer.wait_count\[$bit\]\$_SDFFE_PP0P_" D]
}
set idle_due_d [release_pin {u_tx_framer.idle_due$_SDFF_PP0_} D]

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
    error "idle: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "idle: $master_name has no pin $pin"
    }
    $iterm connect $net
  }
  lappend ::new_insts $inst
  return $inst
}
proc gate {master_name name pins} {
  set net [new_net $name]
  new_cell $master_name ${name}_gate [concat $pins [list Y $net]]
  return $net
}

# each class's count against the count last sent for it, and the acknowledgement against the last sent
foreach class {0 1 2 3} {
  set bits {}
  foreach bit {0 1 2 3 4} {
    set local [register_qn "u_rx_north.credit_count\[[expr {5 * $class + $bit}]\]"]
    set sent [register_qn "u_tx_framer.sent_count\[$class\]\[$bit\]"]
    lappend bits [gate XOR2x1_ASAP7_75t_R idle_count_${class}_bit_$bit [list A $local B $sent]]
  }
  set count_differs_$class [gate OR5x1_ASAP7_75t_R idle_count_differs_$class \
    [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3] E [lindex $bits 4]]]
}
set bits {}
foreach bit {0 1 2 3 4 5 6 7} {
  set local [register_qn "u_rx_checker.local_ack\[$bit\]"]
  set sent [register_qn "u_tx_framer.sent_ack\[$bit\]"]
  lappend bits [gate XOR2x1_ASAP7_75t_R idle_ack_bit_$bit [list A $local B $sent]]
}
set ack_low [gate OR4x1_ASAP7_75t_R idle_ack_low [list A [lindex $bits 0] B [lindex $bits 1] C [lindex $bits 2] D [lindex $bits 3]]]
set ack_high [gate OR4x1_ASAP7_75t_R idle_ack_high [list A [lindex $bits 4] B [lindex $bits 5] C [lindex $bits 6] D [lindex $bits 7]]]
set ack_differs [gate OR2x2_ASAP7_75t_R idle_ack_differs [list A $ack_low B $ack_high]]

# A count of a class other than the one in this H1 still differs, so the H1 does not end the wait
set class_0 [gate INVx1_ASAP7_75t_R idle_class_0 [list A $class_0_n]]
set class_1 [gate INVx1_ASAP7_75t_R idle_class_1 [list A $class_1_n]]
set differs_01 [gate OR2x2_ASAP7_75t_R idle_differs_01 [list A $count_differs_0 B $count_differs_1]]
set differs_23 [gate OR2x2_ASAP7_75t_R idle_differs_23 [list A $count_differs_2 B $count_differs_3]]
set differs_02 [gate OR2x2_ASAP7_75t_R idle_differs_02 [list A $count_differs_0 B $count_differs_2]]
set differs_13 [gate OR2x2_ASAP7_75t_R idle_differs_13 [list A $count_differs_1 B $count_differs_3]]
set other_by_class_1 [gate AO22x1_ASAP7_75t_R idle_other_by_class_1 [list A1 $differs_01 A2 $class_1 B1 $differs_23 B2 $class_1_n]]
set other_by_class_0 [gate AO22x1_ASAP7_75t_R idle_other_by_class_0 [list A1 $differs_02 A2 $class_0 B1 $differs_13 B2 $class_0_n]]
set other_differs_n [gate NOR2x1_ASAP7_75t_R idle_other_differs_n [list A $other_by_class_1 B $other_by_class_0]]
set header1_clears [gate AND2x2_ASAP7_75t_R idle_header1_clears [list A $header1_sent B $other_differs_n]]

# no acknowledgement or count waits
set values_same [gate NOR3x1_ASAP7_75t_R idle_values_same [list A $ack_differs B $differs_01 C $differs_23]]

# the wait ends at an H1 that clears it, and a NAK that has left no longer waits
set wait_kept [gate AOI21x1_ASAP7_75t_R idle_wait_kept [list A1 $nak_sent A2 $values_same B $header1_clears]]
set index 0
foreach iterm $wait_d {
  set old [$iterm getNet]
  $iterm disconnect
  set new [gate AND2x2_ASAP7_75t_R idle_wait_d_$index [list A $old B $wait_kept]]
  $iterm connect $new
  incr index
}

# an idle flit is due on the wait only while a change still waits
set nak_gone [gate NAND2x1_ASAP7_75t_R idle_nak_gone [list A $local_nak B $nak_sent_n]]
set wait_void [gate AO21x1_ASAP7_75t_R idle_wait_void [list A1 $nak_gone A2 $values_same B $header1_clears]]
set quiet_short [gate INVx1_ASAP7_75t_R idle_quiet_short [list A $quiet_full]]
set due_kept [gate NAND3x1_ASAP7_75t_R idle_due_kept [list A $wait_full B $quiet_short C $wait_void]]
set old [$idle_due_d getNet]
$idle_due_d disconnect
$idle_due_d connect [gate AND2x2_ASAP7_75t_R idle_due_d [list A $old B $due_kept]]

# a data flit that the window cannot admit does not hold back an idle flit
set data_ready [gate OA21x2_ASAP7_75t_R idle_data_ready [list A1 $flit_waiting A2 $held_bytes B $window_open]]
foreach pin {C D} {
  set iterm [release_pin $idle_blocked_gate $pin]
  $iterm disconnect
  $iterm connect $data_ready
}
puts "idle: [llength $new_insts] cells added"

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
    error "idle: [$inst getName] joins no placed cell"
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
  puts "idle: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
estimate_parasitics -placement
report_stage 8_idle_placed

# wires of every net on a new cell are taken up and routed again below M8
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
puts "idle: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_idle.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/8_idle_drc.rpt -top_routing_layer M7 -verbose 1

# rows filled again, supplies joined
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
