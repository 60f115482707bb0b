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
export SKIP_REPORT_METRICS = 1

# routing layers: signals and clocks to M7, supply alone above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M5
export LAYER_PARASITICS_FILE = $(FLOW_SOURCE_DIR)/parasitics.tcl

# clock tree, for the stage that follows placement: low-threshold buffers, wires from M5 up,
# and port budgets set again after the tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1

# in ps, the unit of the first library
export HOLD_SLACK_MARGIN = 20
