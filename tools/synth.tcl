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

synthesize -stages $results/stages

report_results > $::env(SYNTH_REPORT_DIR)/synth_results.txt
report_cell_usage -flat > $::env(SYNTH_REPORT_DIR)/synth_cells.txt
report_estimate -path_count 4 > $::env(SYNTH_REPORT_DIR)/synth_estimate.txt
write_netlist -flat $results/1_2_yosys.v
