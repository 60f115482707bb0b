name,figure,value
d2d_adapter,bench_rx_gbps,32
d2d_adapter,bench_rx_latency_cycles,10
d2d_adapter,bench_stream68_rx_gbps,22.667
d2d_adapter,bench_stream68_tx_gbps,22.667
d2d_adapter,bench_stream_end_ns,1622
d2d_adapter,bench_stream_start_ns,270
d2d_adapter,bench_tx_gbps,32
d2d_adapter,bench_tx_latency_cycles,9
d2d_adapter,cell_area_um2,6431.54
d2d_adapter,core_area_um2,29054.9
d2d_adapter,die_area_um2,30576.6
d2d_adapter,excepted_endpoints,1056
d2d_adapter,exceptions,13
d2d_adapter,hold_slack_ns,0.007473
d2d_adapter,max_delays_ns,1
d2d_adapter,period_ns,1
d2d_adapter,power_mw,88.7319
d2d_adapter,setup_slack_ns,0.21288
d2d_adapter,synth_cells,31587
d2d_adapter,timed_endpoints,42987
d2d_adapter,wire_length_um,386101
d2d_adapter_1200,bench_rx_gbps,38.415
d2d_adapter_1200,bench_rx_latency_cycles,10
d2d_adapter_1200,bench_stream68_rx_gbps,27.211
d2d_adapter_1200,bench_stream68_tx_gbps,27.211
d2d_adapter_1200,bench_stream_end_ns,1351
d2d_adapter_1200,bench_stream_start_ns,225
d2d_adapter_1200,bench_tx_gbps,38.415
d2d_adapter_1200,bench_tx_latency_cycles,9
d2d_adapter_1200,cell_area_um2,6431.54
d2d_adapter_1200,core_area_um2,29054.9
d2d_adapter_1200,die_area_um2,30576.6
d2d_adapter_1200,excepted_endpoints,1056
d2d_adapter_1200,exceptions,13
d2d_adapter_1200,hold_slack_ns,0.007473
d2d_adapter_1200,max_delays_ns,1.833
d2d_adapter_1200,period_ns,0.833
d2d_adapter_1200,power_mw,96.0137
d2d_adapter_1200,setup_slack_ns,0.050599
d2d_adapter_1200,synth_cells,31587
d2d_adapter_1200,timed_endpoints,42987
d2d_adapter_1200,wire_length_um,386101
d2d_adapter_idle,bench_rx_gbps,32
d2d_adapter_idle,bench_rx_latency_cycles,10
d2d_adapter_idle,bench_stream68_rx_gbps,22.667
d2d_adapter_idle,bench_stream68_tx_gbps,22.667
d2d_adapter_idle,bench_stream_end_ns,1622
d2d_adapter_idle,bench_stream_start_ns,270
d2d_adapter_idle,bench_tx_gbps,32
d2d_adapter_idle,bench_tx_latency_cycles,9
d2d_adapter_idle,cell_area_um2,6208.66
d2d_adapter_idle,core_area_um2,29054.9
d2d_adapter_idle,die_area_um2,30576.6
d2d_adapter_idle,excepted_endpoints,1056
d2d_adapter_idle,exceptions,13
d2d_adapter_idle,hold_slack_ns,0.006887
d2d_adapter_idle,max_delays_ns,1
d2d_adapter_idle,period_ns,1
d2d_adapter_idle,power_mw,88.4186
d2d_adapter_idle,setup_slack_ns,0.203919
d2d_adapter_idle,synth_cells,31602
d2d_adapter_idle,timed_endpoints,42899
d2d_adapter_idle,wire_length_um,382952
d2d_adapter_idle_1200,bench_rx_gbps,38.415
d2d_adapter_idle_1200,bench_rx_latency_cycles,10
d2d_adapter_idle_1200,bench_stream68_rx_gbps,27.211
d2d_adapter_idle_1200,bench_stream68_tx_gbps,27.211
d2d_adapter_idle_1200,bench_stream_end_ns,1351
d2d_adapter_idle_1200,bench_stream_start_ns,225
d2d_adapter_idle_1200,bench_tx_gbps,38.415
d2d_adapter_idle_1200,bench_tx_latency_cycles,9
d2d_adapter_idle_1200,cell_area_um2,6208.66
d2d_adapter_idle_1200,core_area_um2,29054.9
d2d_adapter_idle_1200,die_area_um2,30576.6
d2d_adapter_idle_1200,excepted_endpoints,1056
d2d_adapter_idle_1200,exceptions,13
d2d_adapter_idle_1200,hold_slack_ns,0.006887
d2d_adapter_idle_1200,max_delays_ns,1.833
d2d_adapter_idle_1200,period_ns,0.833
d2d_adapter_idle_1200,power_mw,95.6373
d2d_adapter_idle_1200,setup_slack_ns,0.036919
d2d_adapter_idle_1200,synth_cells,31602
d2d_adapter_idle_1200,timed_endpoints,42899
d2d_adapter_idle_1200,wire_length_um,382952
