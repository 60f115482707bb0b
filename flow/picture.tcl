foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

proc show_layers {layers} {
  set options {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    set name [$layer getName]
    lappend options -display_option [list Layers/$name [expr {$name in $layers}]]
  }
  return $options
}

# cells, macros and keep-outs with the pins; then the power grid from M5 up
save_image -width $::env(IMAGE_WIDTH) {*}[show_layers {M5}] $::env(IMAGE_FILE)
save_image -width $::env(IMAGE_WIDTH) {*}[show_layers {M5 M6 M7 M8 M9}] \
  [file rootname $::env(IMAGE_FILE)]_grid.png
exit
