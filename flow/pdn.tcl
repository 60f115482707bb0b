uplevel #0 [list source $::env(FLOORPLAN_PLAN_TCL)]

# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 straps, M7 stitches, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::floorplan(stitch_width) \
  -pitch $::floorplan(stitch_pitch) -offset [expr {$::floorplan(stitch_pitch) / 2}]
# the bump map puts its feed points on these straps: pdngen counts the offset from the core's
# corner to the first strap's centre, and the plan gives that centre from the die's corner
lassign $::floorplan(core) core_x0 core_y0
# M8 pairs at the rule's 1 um spacing, ground first: the first pair above the PHY then sits
# 1 um clear of the opening, so that its current climbs as little M7 as possible
add_pdn_stripe -grid core -layer M8 -width $::floorplan(strap_width) -spacing 1.0 -pitch $::floorplan(strap_pitch) \
  -offset [expr {$::floorplan(vdd_strap_offset) - $core_y0}] -starts_with GROUND -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $::floorplan(strap_width) -pitch $::floorplan(strap_pitch) \
  -offset [expr {$::floorplan(vdd_strap_offset) - $core_x0}] -starts_with POWER -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# cut pitches that keep the via arrays above M6 within the kit's spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# memories: the core's M5 straps cross their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram.* fakeregfile.*} -halo 0.5
add_pdn_connect -grid memories -layers {M4 M5}

# PHY: M6 straps along its supply pins on the north face, joined to the M7 stitches that cross it.
# pdngen lays the straps on a fixed 1.152 um lattice a little beyond the pins, so the offset puts the
# lowest strap 72 nm above the PHY's M6 obstruction and leaves no strap on it: two straps of each net
# then cross the 1.872 um pins
define_pdn_grid -name phy -voltage_domains CORE -macro -cells {d2d_phy} -grid_over_pg_pins
add_pdn_stripe -grid phy -layer M6 -width 0.288 -spacing 0.096 -pitch 1.152 -offset 0.36
add_pdn_connect -grid phy -layers {M5 M6}
add_pdn_connect -grid phy -layers {M6 M7} -cut_pitch 0.078
