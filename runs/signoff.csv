name,figure,value
d2d_adapter,bench_rx_gbps,32
d2d_adapter,bench_rx_latency_cycles,10
d2d_adapter,bench_stream68_rx_gbps,22.667
d2d_adapter,bench_stream68_tx_gbps,22.667
d2d_adapter,bench_stream_end_ns,1622
d2d_adapter,bench_stream_start_ns,270
d2d_adapter,bench_tx_gbps,32
d2d_adapter,bench_tx_latency_cycles,9
d2d_adapter,cell_area_um2,6378.24
d2d_adapter,core_area_um2,29054.9
d2d_adapter,die_area_um2,30576.6
d2d_adapter,excepted_endpoints,1056
d2d_adapter,exceptions,13
d2d_adapter,hold_slack_ns,0.011263
d2d_adapter,max_delays_ns,1
d2d_adapter,period_ns,1
d2d_adapter,power_mw,88.7912
d2d_adapter,setup_slack_ns,0.107356
d2d_adapter,synth_cells,30924
d2d_adapter,timed_endpoints,42899
d2d_adapter,wire_length_um,390370
