kind = "block"
kit = "asap7"
cells = 100000                     # a ceiling at twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry power

# link clock, 1.0 GHz at SS 0.63 V 100 C, hold at FF too
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift from the test pin at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# north interface, against the clock forwarded to the protocol layer
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
against = "pin"

# test pins in shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[power.macro_mw]
fakeram_256x64 = 2.5
fakeregfile_64x64 = 1.2
d2d_phy = 15.0

# sustained workload, GB/s per direction at 1.0 GHz
[[goal]]
figure = "bench_tx_gbps"
min = 32.0

[[goal]]
figure = "bench_rx_gbps"
min = 32.0

# retry mode without contention, last byte in to last byte out
[[goal]]
figure = "bench_max_tx_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_rx_latency_cycles"
max = 10

# outline at the RTL freeze: die 143.532 x 213.03 um, from 52% starting utilization and a 1.5 aspect
[[goal]]
figure = "die_area_um2"
max = 30580
