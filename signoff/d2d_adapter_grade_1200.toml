# 1.2 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[timing.clock]]
name = "refclk"
modes = ["func"]
period_ns = 0.833

# throughput at this grade's period
[[goal]]
figure = "bench_tx_gbps"
min = 38.4

[[goal]]
figure = "bench_rx_gbps"
min = 38.4

# release 2.1's controlled power at the workload scaled to 1.2 GHz, with the fixed per-macro figures
[[goal]]
figure = "power_mw"
max = 96.7
