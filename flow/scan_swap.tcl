# every flop becomes its scan twin of the same drive and threshold: DFFHQN to SDFH, DFFLQN to SDFL
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d+)(_ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}${flavour}]
  if {$twin == "NULL"} {
    lappend missing $master
    continue
  }

  # the twin takes the flop's name, so the registers still pair with the RTL's
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net != "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

if {[llength $missing] > 0} {
  utl::error FLW 910 "no scan twin for [lsort -unique $missing]"
}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    utl::error FLW 911 "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan_swap: $swapped flops now scan flops"
