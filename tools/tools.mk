# synthesis, layout and equivalence tools, and how the Makefile calls them

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD_VIEWER ?= openroad

# synthesis: tools/synth.tcl reads its settings from these. SYNTH_BORDERS names the unit port times
# of an earlier run (its synth_borders.txt), which an ECO's synthesis reads back
SYNTH_BORDERS ?=
SYNTH_ENV = DESIGN_NAME=$(DESIGN_NAME) \
            SYNTH_BORDERS=$(SYNTH_BORDERS) \
            NUM_CLASSES=$(NUM_CLASSES) \
            NUM_CORES=$(NUM_CORES) \
            SYNTH_RTL_FILES="$(RTL_FILES)" \
            SYNTH_LIB_FILES="$(SYNTH_LIBS)" \
            SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
            SYNTH_SDC=$(FLOW_SDC) \
            SYNTH_OUT_DIR=$(SYNTH_DIR) \
            SYNTH_REPORT_DIR=$(SYNTH_DIR)
SYNTH_RUN = $(SYNTH_ENV) $(GATESYN) tools/synth.tcl

# reference for the equivalence check, with the scan outputs that only the netlist drives taken off
REFERENCE_RUN = $(GATESYN) ref --top $(DESIGN_NAME) -G NUM_CLASSES=$(NUM_CLASSES) \
                $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
                --blackbox d2d_phy --remove-port scan_out

# the layout flow runs OpenROAD-flow-scripts with this tool in place of openroad
PNR_TOOLS = OPENROAD_EXE=$(LAYPNR) CTS_TOOL_ARGS='$(CTS_TOOL_ARGS)' TOOL_LAYOUT_SDC=$(CURDIR)/tools/layout_constraints.tcl \
            TOOL_HOLD_REPAIR_TCL=$(CURDIR)/tools/hold_repair.tcl

# the tree builder spends skew on data paths unless its own skew bound limits it
CTS_TOOL_ARGS ?= -max_skew 50
PNR_RUN = $(LAYPNR) -exit -no_init -threads $(NUM_CORES)

# pictures: the layout tool draws none, so the DEF goes to the open tool
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD_VIEWER) -exit -no_init -no_splash -threads $(NUM_CORES)

# equivalence: the job template is filled in by the Makefile and run in the proof's folder
EQUIV_JOB = tools/eqcheck.yaml
EQUIV_RUN = $(EQCHECK) --config job.yaml

# SDC lines that matched nothing, as synthesis and the layout tool report them
SDC_NO_MATCH = 'SDC-002|STA-0349|STA-0363|STA-0366|STA-047[0-9]|not found'
