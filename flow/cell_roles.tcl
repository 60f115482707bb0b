if {![file exists $::env(ROLE_ODB)]} {
  puts "cell_roles: FAIL, no database $::env(ROLE_ODB)"
  exit 1
}
read_db $::env(ROLE_ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# every instance with its master, master type and area in um2
set out [open $::env(ROLE_CELLS) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
  puts $out [join [list [$inst getName] [$master getName] [$master getType] [format %.6f $area]] \t]
}
close $out

# signal connectivity of the final layout, one line per instance pin and per port
if {[info exists ::env(ROLE_NETS)] && $::env(ROLE_NETS) ne ""} {
  set out [open $::env(ROLE_NETS) w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    foreach iterm [$net getITerms] {
      puts $out [join [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType] $name] \t]
    }
    foreach bterm [$net getBTerms] {
      puts $out [join [list port [$bterm getName] [$bterm getName] [$bterm getIoType] $name] \t]
    }
  }
  close $out
}
puts "cell_roles: [llength [$block getInsts]] instances of [$block getName] in $::env(ROLE_ODB)"
