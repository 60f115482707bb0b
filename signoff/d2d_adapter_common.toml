# port drivers and loads as the constraints set them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# supply bumps from the floorplan, as the static drop is fed
[[rebuilt]]
committed = "signoff/bumps.toml"
built = "build/flow/floorplan/c4/bumps.toml"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset is asynchronous and enters only the two-stage reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and functional mode holds the test controls low"

# outline at the RTL freeze, from the frozen netlist at 52% utilization and a 1.5 aspect
[[goal]]
figure = "core_width_um"
min = 139.21
max = 139.22

[[goal]]
figure = "core_height_um"
min = 208.70
max = 208.72

[[goal]]
figure = "die_width_um"
min = 143.53
max = 143.54

[[goal]]
figure = "die_height_um"
min = 213.02
max = 213.04
