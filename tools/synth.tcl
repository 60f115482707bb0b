set top $::env(DESIGN_NAME)
set results $::env(SYNTH_OUT_DIR)

# libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(NUM_CORES)

# registers as written, for the equivalence and rtl checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# each unit is built once with the ports of its RTL and no logic crosses them, so that an edit of
# one unit leaves the cells of the others as they were. The wrappers and the unpacker's byte
# rotator are flattened into the unit around them
set_keep_hierarchy -ports {
  link_ctrl tx_ingress tx_packer tx_framer retry_buffer tx_phy_if
  rx_phy_if rx_checker rx_unpacker rx_class_queue rx_north
}

read_rtl -top $top \
  -parameter NUM_CLASSES=$::env(NUM_CLASSES) \
  -blackbox d2d_phy \
  {*}$::env(SYNTH_RTL_FILES)
read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# the clock gate wrapper's cell must survive even where its enable is tied high
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# the clock mux wrapper's AO22 is the cell that is laid out, with each clock on one pin; it also
# keeps the mux on its own net, or falling-edge flops become rising ones on an inverted clock
set_dont_touch [get_cells -hierarchical *u_clock_mux.u_mux]

# a unit's port times come from the estimate of its neighbours, so an edit also moves the cells
# beside it unless the released run's times are read back (SYNTH_BORDERS, its synth_borders.txt)
set borders {}
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
  if {![file readable $::env(SYNTH_BORDERS)]} {
    error "SYNTH_BORDERS names no readable file: $::env(SYNTH_BORDERS)"
  }
  set borders [list -borders $::env(SYNTH_BORDERS)]
}
synthesize -stages $results/stages {*}$borders

report_results > $::env(SYNTH_REPORT_DIR)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORT_DIR)/synth_cells.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORT_DIR)/synth_estimate.txt
report_borders > $::env(SYNTH_REPORT_DIR)/synth_borders.txt

# flat, with made-up names under their unit's path
write_netlist -flat -paths $results/1_2_yosys.v
