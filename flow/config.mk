export DESIGN_NAME = d2d_adapter
export DESIGN_NICKNAME = d2d_adapter
export PLATFORM = asap7

FLOW_SOURCE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# design inputs; the flow drops SDC_FILE after the floorplan, so the tree's hooks read FLOW_SDC_FILE
export NUM_CLASSES ?= 4
export SDC_FILE = $(FLOW_SDC)
export FLOW_SDC_FILE = $(FLOW_SDC)
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                          $(PHY_LEF)

# the SRAM views are typical only and stand in for both corners
MACRO_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) \
                        $(MACRO_LIB_DIR)/fakeram_256x64.lib \
                        $(MACRO_LIB_DIR)/fakeregfile_64x64.lib \
                        $(PHY_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
                        $(MACRO_LIB_DIR)/fakeram_256x64.lib \
                        $(MACRO_LIB_DIR)/fakeregfile_64x64.lib \
                        $(PHY_LIB_FAST)
export CORNER = WC

# floorplan
FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan/$(FLOW_VARIANT)
-include $(FLOORPLAN_DIR)/floorplan.mk
export FLOORPLAN_PLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SOURCE_DIR)/pre_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SOURCE_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SOURCE_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE_DIR)/macros.tcl
export INGRESS_QUEUE_PATTERN ?= *ingress*
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(FLOW_SOURCE_DIR)/pdn.tcl

# scan, stitched after a first placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SOURCE_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE_DIR)/post_global_place.tcl
export SPARE_CELLS_TCL = $(FLOW_SOURCE_DIR)/spare_cells.tcl
export SPARE_TABLE_TCL = $(FLOW_SOURCE_DIR)/spare_table.tcl
export SPARE_CELL_SPEC = $(abspath $(FLOW_SOURCE_DIR)/../doc/specification.rst)
export SKIP_REPORT_METRICS = 1

# routing layers: signals and clocks to M7, supply alone above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export LAYER_PARASITICS_FILE = $(FLOW_SOURCE_DIR)/parasitics.tcl

# legal placement, ahead of the clock tree
export PRE_DETAIL_PLACE_TCL = $(FLOW_SOURCE_DIR)/detail_place.tcl

# clock tree
# the tree is built below the clock mux that follows the phy's lclk pin, with wires from M5 up.
# Super-low-threshold buffers keep the insertion under 350 ps at the slow corner, which the
# low-threshold ones missed by 25 ps
export PRE_CTS_TCL = $(FLOW_SOURCE_DIR)/cts.tcl
export PHY_INSTANCE = u_phy
export PHY_CLOCK_PIN = lclk
export LINK_CLOCK = lclk
export REFERENCE_CLOCK = refclk
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export TEST_CLOCK_PORT = scan_clk
export TEST_CLOCK_BUFFER = BUFx4_ASAP7_75t_SL

# forwarded clock, tapped from the tree where its port sees the mean register arrival, in ps.
# The aim lies 30 ps after the mean, because in shift the port is data against the mean arrival and
# must meet its output hold there, with 8 ps of uncertainty. The data inputs then have 30 ps less
# hold in shift than in func, which post_cts.tcl gives the layout sessions to repair
export FORWARDED_CLOCK_PORT = fwd_clk
export FORWARDED_CLOCK_OFFSET = 30
export FORWARDED_CLOCK_WINDOW = 30

# planned arrivals at the north port registers against fwd_clk, late at the slow corner, and the
# half-cycle skew from the receive capture flops, in ps, as the budgets of the specification take
# them; post_cts.tcl stops the run where the tree misses them
export PORT_INPUT_LEAD = 80
export PORT_OUTPUT_LAG = 20
# The cones from the receive capture flops take at most about 130 ps (run 018), and the plan keeps
# 150 ps for them at 1.2 GHz, so the half-cycle skew may reach 416.5 - 30 - 1.05 x 150 = 229 ps
export RECEIVE_CAPTURE_SKEW = 225

# repair after the tree, at both corners, with port budgets set again from the built tree; each
# stage from here on writes its timing at both corners to REPORTS_DIR/STAGE_summary.rpt
export SKIP_CTS_REPAIR_TIMING = 1
export STAGE_REPORT_TCL = $(FLOW_SOURCE_DIR)/stage_report.tcl
export POST_CTS_TCL = $(FLOW_SOURCE_DIR)/post_cts.tcl

# in ps, the unit of the first library. The flow's final hold lies within 1 ps of sign-off's, so the
# hold margin covers that residual and leaves some 10 ps for timing at the top, where a block's hold
# reads a few ps worse than alone. The setup margin is the aim of repair after the clock tree and at
# global route. At 833 ps an end's extracted slack fell up to 24.8 ps below its global route slack,
# on north outputs whose wires detailed routing lengthened (run 019), so an aim of 35 ps keeps every
# end about 10 ps above zero, as hold keeps for the top. At release 2.1's aim of 80 ps the repair
# took SLVT to 18.6% of the cells. The slew margin keeps the scan enable tree under the limit once
# it is routed
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 35
export SLEW_MARGIN = 10
export SCAN_ENABLE_PORT = scan_en

# global routing: signals on M2 to M7 and supply alone above, by the routing layers set above.
# The router can end its rounds with an edge still over and no error, so global_route.tcl stops
# the run on any overflow before detailed routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE_DIR)/global_route.tcl

# detailed routing, filler cells and the final report, with the parasitics read for each corner
export POST_FINAL_REPORT_TCL = $(FLOW_SOURCE_DIR)/final.tcl

# GDS merge: the memories and the phy are abstracts without layout
export GDS_ALLOW_EMPTY = fakeram.*|fakeregfile.*|d2d_phy

# ECO round on the routed layout, for the violations left after the final report. Hold repair at
# global route fixes only the ends under the margin, and routing and extraction then took up to
# 5.6 ps from ends that met it (run 019), at memory write data, north inputs and scan hops. The
# round repairs those ends back to the flow's margin on the extracted layout
export ECO_HOLD_SLACK_MARGIN = 15
