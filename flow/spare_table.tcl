proc spare_cell_text {cell} {
  return [string trim [string map {`` ""} $cell]]
}

proc spare_section {path} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set start -1
  for {set index 0} {$index < [llength $lines] - 1} {incr index} {
    if {[string trim [lindex $lines $index]] eq "Spare cells" && [regexp {^\^{4,}$} [lindex $lines [expr {$index + 1}]]]} {
      set start [expr {$index + 2}]
      break
    }
  }
  if {$start < 0} {
    error "spare_table: no section Spare cells in $path"
  }
  set section {}
  for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    set next [lindex $lines [expr {$index + 1}]]
    if {$line ne "" && [regexp {^([-=^~])\1{3,}$} $next]} {
      break
    }
    lappend section $line
  }
  return $section
}

# every list-table of the section as a list of rows, the header row first
proc spare_tables {section} {
  set tables {}
  set rows {}
  set row {}
  set inside 0
  foreach line $section {
    if {[string match ".. list-table::*" $line]} {
      set inside 1
      set rows {}
      set row {}
      continue
    }
    if {!$inside} {
      continue
    }
    if {[regexp {^   \* - ?(.*)$} $line -> cell]} {
      if {[llength $row] > 0} {
        lappend rows $row
      }
      set row [list [spare_cell_text $cell]]
    } elseif {[regexp {^     - ?(.*)$} $line -> cell]} {
      if {[llength $row] == 0} {
        error "spare_table: a cell before the first row: $line"
      }
      lappend row [spare_cell_text $cell]
    } elseif {[regexp {^   :header-rows: 1$} $line] || [string trim $line] eq ""} {
      continue
    } elseif {[regexp {^\S} $line]} {
      lappend rows $row
      lappend tables $rows
      set inside 0
    } else {
      error "spare_table: line not understood: $line"
    }
  }
  if {$inside} {
    lappend rows $row
    lappend tables $rows
  }
  foreach rows $tables {
    set width [llength [lindex $rows 0]]
    foreach row $rows {
      if {[llength $row] != $width} {
        error "spare_table: row of [llength $row] cells in a table of $width: $row"
      }
    }
  }
  return $tables
}

proc spare_number {text what} {
  if {![string is integer -strict $text] || $text < 0} {
    error "spare_table: $what is not a count: '$text'"
  }
  return $text
}

# the budget of the specification (Floorplan, Spare cells); a line of its tables that does not
# parse is an error, never skipped
proc spare_table {path} {
  set section [spare_section $path]
  set text [join $section " "]
  set result [dict create]

  set sets_table {}
  set islands_table {}
  foreach rows [spare_tables $section] {
    switch -- [lindex $rows 0 0] {
      Cell {set sets_table $rows}
      Island {set islands_table $rows}
    }
  }
  if {$sets_table eq "" || $islands_table eq ""} {
    error "spare_table: the section lacks the table of cells or of islands"
  }

  # cells of each set, from the columns named "... set"
  set header [lindex $sets_table 0]
  set sets [dict create]
  set columns {}
  for {set column 0} {$column < [llength $header]} {incr column} {
    if {[regexp {^(.+) set$} [lindex $header $column] -> name]} {
      set name [string tolower $name]
      dict set sets $name [dict create]
      lappend columns $column $name
    }
  }
  if {[llength $columns] == 0} {
    error "spare_table: the table of cells has no set column"
  }
  set totals [dict create]
  set total_row {}
  foreach row [lrange $sets_table 1 end] {
    set master [lindex $row 0]
    if {$master eq "total"} {
      set total_row $row
      continue
    }
    if {![regexp {^\w+_ASAP7_75t_(R|L|SL)$} $master]} {
      error "spare_table: '$master' is no cell of the kit"
    }
    foreach {column name} $columns {
      set count [spare_number [lindex $row $column] "$master in the $name set"]
      if {$count > 0} {
        dict set sets $name $master $count
      }
      dict incr totals $name $count
    }
  }
  if {$total_row eq ""} {
    error "spare_table: the table of cells has no total row"
  }
  foreach {column name} $columns {
    if {[spare_number [lindex $total_row $column] "total of the $name set"] != [dict get $totals $name]} {
      error "spare_table: the $name set adds up to [dict get $totals $name], not [lindex $total_row $column]"
    }
  }
  dict set result sets $sets

  # flop and tie cells named in the text
  if {![regexp {two scan flops \(``(\w+)``\)} [join $section " "] -> flop]} {
    error "spare_table: no spare flop cell in the section"
  }
  if {![regexp {tie-low cell of its own \(``(\w+)``\)} $text -> tie]} {
    error "spare_table: no tie cell in the section"
  }
  if {![regexp {tie-high cell \(``(\w+)``\)} $text -> tie_high]} {
    error "spare_table: no tie-high cell in the section"
  }
  dict set result flop $flop
  dict set result tie $tie
  dict set result tie_high $tie_high

  # islands
  set header [lindex $islands_table 0]
  if {$header ne {Island Unit {Control logic beside} Sets Flops {Spare cells}}} {
    error "spare_table: unexpected columns of the island table: $header"
  }
  set islands {}
  foreach row [lrange $islands_table 1 end] {
    lassign $row name unit logic set_list flops cells
    if {![regexp {^\w+$} $name]} {
      error "spare_table: island name '$name' is not one word"
    }
    set masters [dict create]
    foreach set_name [split $set_list ,] {
      set set_name [string trim $set_name]
      if {![dict exists $sets $set_name]} {
        error "spare_table: island $name names the unknown set '$set_name'"
      }
      dict for {master count} [dict get $sets $set_name] {
        dict incr masters $master $count
      }
    }
    set flops [spare_number $flops "the flops of island $name"]
    if {$flops > 0} {
      dict incr masters $flop $flops
    }
    set sum 0
    dict for {master count} $masters {
      incr sum $count
    }
    if {$sum != [spare_number $cells "the cells of island $name"]} {
      error "spare_table: island $name adds up to $sum cells, not $cells"
    }
    lappend islands [dict create name $name unit $unit masters $masters flops $flops cells $cells]
  }
  dict set result islands $islands

  # control registers and their reach
  if {![regexp {registers of fewer than (\d+) bits} $text -> bits]} {
    error "spare_table: no width of the control registers in the section"
  }
  if {![regexp {within (\d+) um of its island's centre} $text -> reach]} {
    error "spare_table: no reach of an island in the section"
  }
  if {![dict exists $sets cluster]} {
    error "spare_table: the table of cells has no cluster set"
  }
  if {![regexp {within (\d+) um of the centre of a cluster of its unit} $text -> cluster_reach]} {
    error "spare_table: no reach of a cluster in the section"
  }
  dict set result control_bits $bits
  dict set result reach_um $reach
  dict set result cluster_masters [dict get $sets cluster]
  dict set result cluster_reach_um $cluster_reach
  return $result
}

# the register name of a flop instance, without the escapes and the cell suffix
proc spare_register_name {inst_name} {
  return [lindex [split [string map {\\ ""} $inst_name] \$] 0]
}

# The unit's control registers: scan flops under the unit's instance path whose register, by its
# RTL name without the last index, has fewer than the given number of bits
proc spare_control_registers {block unit bits} {
  set widths [dict create]
  set flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string first "$unit." $name] != 0 || ![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set base [spare_register_name $name]
    regsub {\[\d+\]$} $base "" base
    dict incr widths $base
    lappend flops [list $base $inst]
  }
  set control {}
  foreach flop $flops {
    if {[dict get $widths [lindex $flop 0]] < $bits} {
      lappend control [lindex $flop 1]
    }
  }
  return $control
}
