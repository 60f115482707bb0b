ifndef ECO_RESULTS
$(error eco/eco.mk needs the release flow's paths from the top Makefile)
endif

# link-down ECO of release 1.1: the patched design in a copy, its synthesis as the equivalence
# reference, and the change made on release 1.0's routed layout
LINKDOWN_DIR := build/eco
LINKDOWN_SRC := $(LINKDOWN_DIR)/src
LINKDOWN_PATCHES := eco/rtl.patch eco/bench.patch
LINKDOWN_RTL_FILES := $(addprefix $(LINKDOWN_SRC)/,$(RTL_FILES))
LINKDOWN_BENCH_FILES := $(addprefix $(LINKDOWN_SRC)/,$(BENCH_FILES))
LINKDOWN_VARIANT := $(FLOW_VARIANT)_linkdown
LINKDOWN_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(LINKDOWN_VARIANT)
LINKDOWN_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/$(LINKDOWN_VARIANT)
LINKDOWN_SYNTH_DIR := $(LINKDOWN_DIR)/synth
LINKDOWN_HANDOFF := $(FLOW_WORK)/handoff_linkdown
LINKDOWN_CONFIG := signoff/$(DESIGN_NAME)_linkdown.toml

.PHONY: linkdown-source linkdown-synth linkdown-layout linkdown-views linkdown-check-own linkdown-picture \
        linkdown-bench linkdown-function linkdown-signoff linkdown-equivalence linkdown-clean

# patched copy, rewritten only where its content changes
linkdown-source: FORCE
	$(PYTHON) eco/patched_copy.py $(foreach patch,$(LINKDOWN_PATCHES),--patch $(patch)) --out $(LINKDOWN_SRC)

$(LINKDOWN_RTL_FILES) $(LINKDOWN_BENCH_FILES) $(LINKDOWN_DIR)/design.json: linkdown-source
	@test -f $@

# synthesis of the patched RTL with the release's script and settings
$(LINKDOWN_SYNTH_DIR)/1_2_yosys.v: RTL_FILES = $(LINKDOWN_RTL_FILES)
$(LINKDOWN_SYNTH_DIR)/1_2_yosys.v: SYNTH_DIR = $(LINKDOWN_SYNTH_DIR)
$(LINKDOWN_SYNTH_DIR)/1_2_yosys.v: $(LINKDOWN_RTL_FILES) $(FLOW_SDC) $(PHY_LIB_SLOW) tools/synth.tcl
	mkdir -p $(LINKDOWN_SYNTH_DIR)
	$(SYNTH_RUN) > $(LINKDOWN_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(LINKDOWN_SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) flow/cell_report.py --netlist $@ --slvt-limit $(SLVT_LIMIT_PCT) > $(LINKDOWN_SYNTH_DIR)/cell_report.txt

linkdown-synth: $(LINKDOWN_SYNTH_DIR)/1_2_yosys.v

# the change on the routed layout that release 1.0 signed off, then the flow's final report,
# extraction and GDS merge on it as on any routed database
$(LINKDOWN_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds eco/layout.tcl
	rm -rf $(LINKDOWN_RESULTS) $(LINKDOWN_LOGS) $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(LINKDOWN_VARIANT)
	mkdir -p $(LINKDOWN_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(LINKDOWN_RESULTS)/start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(LINKDOWN_RESULTS)/start.sdc
	cp $(ECO_RESULTS)/6_final.spef $(LINKDOWN_RESULTS)/start.spef
	$(ORFS) FLOW_VARIANT=$(LINKDOWN_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/layout.tcl RUN_LOG_NAME_STEM=8_linkdown
	cp $(LINKDOWN_RESULTS)/start.sdc $(LINKDOWN_RESULTS)/6_1_fill.sdc
	cp $(LINKDOWN_RESULTS)/start.sdc $(LINKDOWN_RESULTS)/6_final.sdc

$(LINKDOWN_RESULTS)/6_final.gds: $(LINKDOWN_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(LINKDOWN_VARIANT) do-6_report do-gds

linkdown-layout: $(LINKDOWN_RESULTS)/6_final.gds

# hand-off views and own checks, as for the release, on the ECO layout and the patched RTL
linkdown-views: $(LINKDOWN_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(LINKDOWN_RESULTS) HANDOFF=$(LINKDOWN_HANDOFF) LOGS=$(LINKDOWN_LOGS)

linkdown-check-own: $(LINKDOWN_SYNTH_DIR)/1_2_yosys.v
	$(MAKE) --no-print-directory check-own CHECKS_WORK=$(LINKDOWN_DIR)/checks \
	  SCAN_ODB=$(LINKDOWN_RESULTS)/6_final.odb CLOCK_TREE_ODB=$(LINKDOWN_RESULTS)/6_final.odb \
	  VT_DESIGN=$(LINKDOWN_RESULTS)/6_final.def \
	  RESET_X_RTL="$(filter-out %/d2d_phy.sv,$(LINKDOWN_RTL_FILES)) $(sort $(wildcard sim/*.sv))" \
	  RESET_X_NETLIST=$(LINKDOWN_SYNTH_DIR)/1_2_yosys.v

# pictures of the ECO layout, as for the release
linkdown-picture: $(LINKDOWN_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory picture-final PICTURE_SOURCE=$(LINKDOWN_RESULTS) LOGS=$(LINKDOWN_LOGS)

# the testbench runs on the patched copy
linkdown-bench: linkdown-source
	$(MAKE) --no-print-directory bench BENCH_DIR=$(LINKDOWN_DIR)/bench \
	  BENCH_RTL_SOURCES="$(LINKDOWN_RTL_FILES)" BENCH_FILES="$(LINKDOWN_BENCH_FILES)"

# sign-off of the ECO: its function checks alone for CI, and the whole run
linkdown-function: linkdown-source
	signoff run $(LINKDOWN_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out build/signoff/function_linkdown

linkdown-signoff: linkdown-source
	$(MAKE) --no-print-directory linkdown-synth linkdown-layout linkdown-views
	signoff run $(LINKDOWN_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(DESIGN_NAME)_linkdown; \
	  status=$$?; $(MAKE) --no-print-directory linkdown-check-own || status=1; exit $$status

linkdown-clean:
	rm -rf $(LINKDOWN_DIR) $(LINKDOWN_HANDOFF) \
	       $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/$(DESIGN_NAME)/$(LINKDOWN_VARIANT))

# equivalence with the patched RTL, in functional mode with the chains idle, by the project's own
# proof: of the ECO netlist, and of the patched synthesis that is sign-off's reference. The
# released netlist (linkdown-equivalence-released) is the bad input, on which the proof must fail
LINKDOWN_EQUIV_DIR = $(realpath $(dir $(FLOW_WORK)))/$(notdir $(FLOW_WORK))/equivalence/$(LINKDOWN_VARIANT)_$(1)
LINKDOWN_EQUIV_INPUT_layout = ODB_FILE=$(LINKDOWN_RESULTS)/6_final.odb
LINKDOWN_EQUIV_INPUT_released = ODB_FILE=$(ECO_RESULTS)/6_final.odb
LINKDOWN_EQUIV_INPUT_synth = NETLIST_IN=$(LINKDOWN_SYNTH_DIR)/1_2_yosys.v DESIGN_NAME=$(DESIGN_NAME) \
                             LEF_FILES="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)"

linkdown-equivalence: $(LINKDOWN_RESULTS)/6_final.gds $(LINKDOWN_SYNTH_DIR)/1_2_yosys.v
	@failed=""; \
	for netlist in layout synth; do \
	  $(MAKE) --no-print-directory linkdown-equivalence-$$netlist || failed="$$failed $$netlist"; \
	done; \
	test -z "$$failed" || { echo "linkdown-equivalence: FAIL for$$failed"; exit 1; }; \
	echo "linkdown-equivalence: PASS, the ECO netlist and the patched synthesis equal the patched RTL"

linkdown-equivalence-%: $(LINKDOWN_RESULTS)/6_final.gds $(LINKDOWN_SYNTH_DIR)/1_2_yosys.v
	rm -rf $(call LINKDOWN_EQUIV_DIR,$*)
	mkdir -p $(call LINKDOWN_EQUIV_DIR,$*)/net $(call LINKDOWN_EQUIV_DIR,$*)/ref $(call LINKDOWN_EQUIV_DIR,$*)/lib
	$(LINKDOWN_EQUIV_INPUT_$*) NETLIST_FILE=$(call LINKDOWN_EQUIV_DIR,$*)/net/net.v \
	  $(PNR_RUN) flow/write_eq_netlist.tcl > $(call LINKDOWN_EQUIV_DIR,$*)/write_netlist.log 2>&1
	$(REFERENCE_RUN) -o $(call LINKDOWN_EQUIV_DIR,$*)/ref/ref.v $(LINKDOWN_RTL_FILES) > $(call LINKDOWN_EQUIV_DIR,$*)/reference.log 2>&1
	cp -r $(LINKDOWN_SYNTH_DIR)/stages $(call LINKDOWN_EQUIV_DIR,$*)/stages
	$(foreach lib,$(SYNTH_LIBS),$(if $(filter %.gz,$(lib)),zcat,cat) $(lib) > $(call LINKDOWN_EQUIV_DIR,$*)/lib/$(notdir $(lib:.gz=));)
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	  -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' $(EQUIV_JOB) > $(call LINKDOWN_EQUIV_DIR,$*)/job.yaml
	cd $(call LINKDOWN_EQUIV_DIR,$*) && $(EQUIV_RUN) > proof.log 2>&1; status=$$?; tail -3 proof.log; \
	  test $$status -eq 0 || (echo "linkdown-equivalence-$*: exit $$status, equivalence not proved"; exit 1)
