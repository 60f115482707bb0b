[files]
synth = "build/flow/results/asap7/d2d_adapter/c4/1_2_yosys.v"
def = "build/flow/results/asap7/d2d_adapter/c4_eco/6_final.def"
gds = "build/flow/results/asap7/d2d_adapter/c4_eco/6_final.gds"

# the PHY black box, modelled by the testbench's PHY model
[[macro]]
name = "d2d_phy"
lef = "views/d2d_phy.lef"
lib = { slow = "views/d2d_phy_ss.lib", typical = "views/d2d_phy_tt.lib", fast = "views/d2d_phy_ff.lib" }
model = ["tb/d2d_phy_pkg.sv", "tb/d2d_phy_model.sv"]
