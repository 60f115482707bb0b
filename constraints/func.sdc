# speed grade
# SPEED_GRADE names a grade by its link clock frequency in MHz, and this table gives its period in
# ps. flow/speed_grade.py reads the same line for the testbench and the sign-off configurations
set link_period [dict get {1000 1000 1200 833} $::env(SPEED_GRADE)]

# reference and link clocks
# The phy views model the pll as a zero-delay arc from refclk to lclk. lclk is a clock generated
# on the phy pin, because the sign-off timer finds no common clock path across the macro's arc and
# would otherwise give the tree no reconvergence credit (up to 33 ps at the slow corner)
create_clock -name refclk -period $link_period [get_ports refclk]
create_generated_clock -name lclk -source [get_ports refclk] -divide_by 1 [get_pins u_phy/lclk]

# forwarded clock
create_generated_clock -name fwd_clk -source [get_pins u_phy/lclk] -master_clock lclk -divide_by 1 [get_ports fwd_clk]

set_clock_uncertainty -setup 30 [get_clocks {refclk lclk fwd_clk}]
set_clock_uncertainty -hold 8 [get_clocks {refclk lclk fwd_clk}]

# mode
# test_mode low selects lclk at the clock mux, and scan_en low takes the flops off the chains
set_case_analysis 0 [get_ports {test_mode scan_en}]

# scan_clk is idle outside shift, and the clock mux has deselected it
set_case_analysis 0 [get_ports scan_clk]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, and the phy's views give the same figures at every corner,
# so sign-off counts all three as typical views and their delays are derated by 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */d2d_phy}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */d2d_phy}]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]

# north interface
set north_inputs [get_ports {tx_valid tx_data[*] tx_cfg rx_credit[*]}]
set north_outputs [get_ports {tx_ready tx_cfg_ready tx_credit[*] credit_reset rx_valid rx_data[*] rx_class[*] rx_last rx_abort rx_cfg}]
set_input_delay -clock fwd_clk -max 400 $north_inputs
set_input_delay -clock fwd_clk -min 0 $north_inputs
set_output_delay -clock fwd_clk -max 400 $north_outputs
set_output_delay -clock fwd_clk -min 0 $north_outputs

# forwarded clock port
# the timer treats the clock at its own port as a clock and not as data, so this delay times no
# path. It stands so that the port is not left without a constraint
set_output_delay -clock lclk -max 400 [get_ports fwd_clk]
set_output_delay -clock lclk -min 0 [get_ports fwd_clk]

# scan ports
# the chains carry nothing in func, but their ports keep the north budget. A chain that ends on a
# falling-edge flop misses it, so every chain ends on a rising edge
set_input_delay -clock fwd_clk -max 400 [get_ports {scan_in[*]}]
set_input_delay -clock fwd_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay -clock fwd_clk -max 400 [get_ports {scan_out[*]}]
set_output_delay -clock fwd_clk -min 0 [get_ports {scan_out[*]}]

# Every chain starts on the falling-edge receive capture flops, so scan_in has half a period after
# the north budget, and missed it by 46 ps at global route. The kit's scan flops check SI setup whatever SE is,
# although scan_en holds SE low here and the flop never takes SI in func. Only setup is cut, and
# shift times the same paths against its own budget
set_false_path -setup -from [get_ports {scan_in[*]}]

# reset
set_input_delay -clock lclk 0 [get_ports rst_n]

# rst_n is asynchronous and reaches only the reset synchronizer, so its path is bounded to one
# period instead of being timed against lclk. The input delay above only gives the port a clock
set_max_delay $link_period -ignore_clock_latency -from [get_ports rst_n]

# the synchronizer resolves any arrival of rst_n, so its hold check is removed
set_false_path -hold -from [get_ports rst_n]
