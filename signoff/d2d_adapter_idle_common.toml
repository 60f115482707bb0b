[files]
synth = "build/eco/synth/1_2_yosys.v"
def = "build/flow/results/asap7/d2d_adapter/c4_idle/6_final.def"
gds = "build/flow/results/asap7/d2d_adapter/c4_idle/6_final.gds"

# the PHY black box, modelled by the patched testbench's PHY model
[[macro]]
name = "d2d_phy"
lef = "views/d2d_phy.lef"
lib = { slow = "views/d2d_phy_ss.lib", typical = "views/d2d_phy_tt.lib", fast = "views/d2d_phy_ff.lib" }
model = ["build/eco/src/tb/d2d_phy_pkg.sv", "build/eco/src/tb/d2d_phy_model.sv"]

# release 3.0's routed layout, with the M8 and M9 supply mesh
[frozen]
start = "build/flow/results/asap7/d2d_adapter/c4_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
reason = "A functional ECO on release 3.0 that keeps its ports, pins, outline, placement, clock tree and M8 and M9 supply mesh. The netlist and logic of the framer and packer change, the base layers take the new cells and their fill, and routing changes only on the nets that the fix touches."

# Size of the change, from the patch: 58 gates, none removed or resized. The compares of the four
# class counts and of the acknowledgement take 35 (28 XOR and 7 OR), because synthesis merged the
# released compares into one term that no net carries. The class selection and the H1 term take 10,
# the wait term with the five wait register inputs 7, the NAK, quiet and idle-due terms 5, and the
# packer's start condition 1. 131 nets lie on the new cells: their 58 outputs, the 56 register
# outputs that the compares read, 11 nets of the H1, timer, NAK, class and packer terms and the 6 old
# inputs of the registers that now take a gate. Nine more are allowed for neighbours that the router moves.
[[goal]]
figure = "cells_added"
max = 58

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 140
