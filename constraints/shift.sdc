source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# link clock
# the phy still runs from refclk in shift and checks its transmit pins against lclk, so lclk is kept.
# Without it the phy's clock pins are unclocked and its transmit pins unconstrained. Shift is the same
# at both speed grades, so lclk keeps the 1.0 GHz grade's period here
create_clock -name lclk -period 1000 [get_ports refclk]

set_clock_uncertainty -setup 30 [get_clocks {scan_clk lclk}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk lclk}]

# mode
# test_mode high selects scan_clk at the clock mux, and scan_en high shifts the chains
set_case_analysis 1 [get_ports {test_mode scan_en}]

# the clock network ignores the case analysis at the clock mux, so lclk would count as a second clock
# at every flop. The mux input that lclk drives is disabled to stop it at the phy
set_disable_timing [get_pins -of_objects [get_nets -of_objects [get_pins u_phy/lclk]] -filter "direction == input"]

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

# test ports
# every data port toggles while the chains shift, so all of them take the test pin budget
set shift_inputs [get_ports {scan_in[*] tx_valid tx_data[*] tx_cfg rx_credit[*]}]
set shift_outputs [get_ports {scan_out[*] tx_ready tx_cfg_ready tx_credit[*] credit_reset rx_valid rx_data[*] rx_class[*] rx_last rx_abort rx_cfg fwd_clk}]
set shift_clock [at_mean_arrival scan_clk]
set_input_delay {*}$shift_clock -max 4000 $shift_inputs
set_input_delay {*}$shift_clock -min 0 $shift_inputs
set_output_delay {*}$shift_clock -max 4000 $shift_outputs
set_output_delay {*}$shift_clock -min 0 $shift_outputs

# phy interface
# the transmit registers shift on scan_clk while the phy samples them on lclk. No data crosses while
# the chains shift, so the path is only bounded to 1 ns, which func meets at both grades
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks lclk]

# the phy ignores what it samples in shift, so this crossing needs no hold check
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks lclk]

# the receive capture registers shift on scan_clk while the phy launches on lclk. They take their
# scan input in shift, so the receive data is only bounded to 1 ns
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks scan_clk]

# nothing captures the receive data in shift, so this crossing needs no hold check
set_false_path -hold -from [get_clocks lclk] -to [get_clocks scan_clk]

# reset
set_input_delay -clock scan_clk 0 [get_ports rst_n]

# rst_n is asynchronous and reaches only the reset synchronizer, so its path is bounded to 1 ns, the
# longer of the two grades' bounds in func, instead of being timed against scan_clk. The input delay
# above only gives the port a clock
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]

# the synchronizer resolves any arrival of rst_n, so its hold check is removed
set_false_path -hold -from [get_ports rst_n]
