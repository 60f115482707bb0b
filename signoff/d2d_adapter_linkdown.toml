include = ["signoff/d2d_adapter.limits.toml", "signoff/bumps.toml", "signoff/d2d_adapter.common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/1_2_yosys.v"
def = "build/flow/results/asap7/d2d_adapter/c4_linkdown/6_final.def"
gds = "build/flow/results/asap7/d2d_adapter/c4_linkdown/6_final.gds"

# the PHY black box, modelled by the testbench's PHY model
[[macro]]
name = "d2d_phy"
lef = "views/d2d_phy.lef"
lib = { slow = "views/d2d_phy_ss.lib", typical = "views/d2d_phy_tt.lib", fast = "views/d2d_phy_ff.lib" }
model = ["build/eco/src/tb/d2d_phy_pkg.sv", "build/eco/src/tb/d2d_phy_model.sv"]

# release 1.0's routed layout; the change adds gates and moves the loads of four register outputs,
# so the netlist and logic differ, and the new cells and their fill change the base layers
[frozen]
start = "build/flow/results/asap7/d2d_adapter/c4_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on release 1.0: six gates added, no register added, no start cell moved"

# size of the change, from the patch: six gates on the release netlist's inverted register outputs,
# twelve nets (their six outputs, the four register outputs whose loads move and the two link state
# outputs that gain loads), with up to four more that the router may move to reach the new pins
[[goal]]
figure = "cells_added"
max = 6

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16
