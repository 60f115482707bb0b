ifndef ECO_RESULTS
$(error eco/eco.mk needs the release flow's paths from the top Makefile)
endif

# idle-flit ECO of release 3.1: the patched design in a copy, its synthesis, and the change made on
# release 3.0's routed layout, signed off at both speed grades
IDLE_DIR := build/eco
IDLE_SRC := $(IDLE_DIR)/src
IDLE_PATCHES ?= eco/rtl.patch eco/bench.patch
IDLE_RTL_FILES := $(addprefix $(IDLE_SRC)/,$(RTL_FILES))
IDLE_BENCH_FILES := $(addprefix $(IDLE_SRC)/,$(BENCH_FILES))
IDLE_DESIGN_1000 := $(IDLE_DIR)/design.json
IDLE_DESIGN_1200 := $(IDLE_DIR)/design_1200.json
IDLE_VARIANT := $(FLOW_VARIANT)_idle
IDLE_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(IDLE_VARIANT)
IDLE_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/$(IDLE_VARIANT)
IDLE_SYNTH_DIR := $(IDLE_DIR)/synth
IDLE_HANDOFF := $(FLOW_WORK)/handoff_idle
IDLE_CONFIG_1000 := signoff/$(DESIGN_NAME)_idle.toml
IDLE_CONFIG_1200 := signoff/$(DESIGN_NAME)_idle_1200.toml
IDLE_CONFIG := $(IDLE_CONFIG_$(SPEED_GRADE))

.PHONY: idle-source idle-synth idle-start idle-layout idle-views idle-check-own idle-macro-pulses idle-picture \
        idle-bench idle-confirm idle-function idle-signoff idle-rtl-compare idle-worst-paths idle-integration-tables idle-clean

# patched copy, rewritten only where its content changes, and its description at each grade
idle-source: FORCE
	$(PYTHON) eco/patched_copy.py $(foreach patch,$(IDLE_PATCHES),--patch $(patch)) --out $(IDLE_SRC)
	$(PYTHON) flow/speed_grade.py --sdc constraints/func.sdc --grade 1200 --design $(IDLE_DESIGN_1000) --write $(IDLE_DESIGN_1200)

$(IDLE_RTL_FILES) $(IDLE_BENCH_FILES) $(IDLE_DESIGN_1000) $(IDLE_DESIGN_1200): idle-source
	@test -f $@

# synthesis of the patched RTL with the release's script and settings. Synthesis estimates a unit's
# port times from its neighbours, so the release run's own times are read back, and only the
# changed units may differ from the release's netlist
IDLE_SYNTH_BORDERS := $(SYNTH_DIR)/synth_borders.txt
IDLE_RELEASE_NETLIST := $(SYNTH_DIR)/1_2_yosys.v
IDLE_SYNTH_INPUTS = $(IDLE_RTL_FILES) $(FLOW_SDC) grade=$(SPEED_GRADE) $(PHY_LIB_SLOW) $(PHY_LEF) $(SYNTH_DONT_USE) \
                    borders=$(IDLE_SYNTH_BORDERS)

$(IDLE_SYNTH_DIR)/inputs.txt: FORCE
	@mkdir -p $(IDLE_SYNTH_DIR)
	@echo '$(IDLE_SYNTH_INPUTS)' | cmp -s - $@ || echo '$(IDLE_SYNTH_INPUTS)' > $@

$(IDLE_SYNTH_DIR)/1_2_yosys.v: RTL_FILES = $(IDLE_RTL_FILES)
$(IDLE_SYNTH_DIR)/1_2_yosys.v: SYNTH_DIR = $(IDLE_SYNTH_DIR)
$(IDLE_SYNTH_DIR)/1_2_yosys.v: SYNTH_BORDERS = $(IDLE_SYNTH_BORDERS)
$(IDLE_SYNTH_DIR)/1_2_yosys.v: $(IDLE_RTL_FILES) $(IDLE_SYNTH_BORDERS) $(FLOW_SDC) $(PHY_LIB_SLOW) tools/synth.tcl \
                               $(IDLE_SYNTH_DIR)/inputs.txt
	mkdir -p $(IDLE_SYNTH_DIR)
	$(SYNTH_RUN) > $(IDLE_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(IDLE_SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) flow/cell_report.py --netlist $@ --slvt-limit $(SLVT_LIMIT_PCT) > $(IDLE_SYNTH_DIR)/cell_report.txt

IDLE_UNITS_CHANGED := u_tx_framer u_tx_packer
IDLE_UNITS_EQUAL := u_link_ctrl u_tx_ingress u_retry_buffer u_tx_phy_if u_rx_phy_if u_rx_checker u_rx_unpacker u_rx_north \
                    $(foreach class,$(wordlist 1,$(NUM_CLASSES),0 1 2 3),gen_class[$(class)].gen_queue.u_rx_class_queue)

idle-synth: $(IDLE_SYNTH_DIR)/1_2_yosys.v
	$(PYTHON) checks/unit_netlists.py $(IDLE_RELEASE_NETLIST) $< \
	  --equal $(foreach unit,$(IDLE_UNITS_EQUAL),'$(unit)') --other $(IDLE_UNITS_CHANGED) \
	  > $(IDLE_SYNTH_DIR)/units.txt; status=$$?; cat $(IDLE_SYNTH_DIR)/units.txt; exit $$status

# The ECO starts only from the database whose final DEF release 3.0 signed off, so the DEF beside it
# must have the committed SHA-256
IDLE_START_SHA256 ?= eco/release_3.0.sha256

idle-start:
	@expected=$$(grep -v '^#' $(IDLE_START_SHA256) | awk 'NF { print $$1 }'); \
	echo "$$expected" | grep -qxE '[0-9a-f]{64}' || \
	  { echo "idle-start: FAIL, $(IDLE_START_SHA256) holds no single SHA-256"; exit 1; }; \
	test -f $(ECO_RESULTS)/6_final.def || { echo "idle-start: FAIL, no $(ECO_RESULTS)/6_final.def"; exit 1; }; \
	actual=$$(sha256sum $(ECO_RESULTS)/6_final.def | awk '{ print $$1 }'); \
	test "$$actual" = "$$expected" || \
	  { echo "idle-start: FAIL, $(ECO_RESULTS)/6_final.def has SHA-256 $$actual, not $$expected ($(IDLE_START_SHA256))"; exit 1; }; \
	echo "idle-start: $(ECO_RESULTS)/6_final.def is release 3.0's final DEF"

# the change on the routed layout that release 3.0 signed off, then the flow's final report,
# extraction and GDS merge on it as on any routed database
$(IDLE_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds eco/layout.tcl $(IDLE_START_SHA256)
	@$(MAKE) --no-print-directory idle-start
	rm -rf $(IDLE_RESULTS) $(IDLE_LOGS) $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(IDLE_VARIANT)
	mkdir -p $(IDLE_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(IDLE_RESULTS)/start.odb
	cp $(ECO_RESULTS)/6_final.sdc $(IDLE_RESULTS)/start.sdc
	$(ORFS) FLOW_VARIANT=$(IDLE_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/layout.tcl RUN_LOG_NAME_STEM=8_idle
	cp $(IDLE_RESULTS)/start.sdc $(IDLE_RESULTS)/6_1_fill.sdc
	cp $(IDLE_RESULTS)/start.sdc $(IDLE_RESULTS)/6_final.sdc

$(IDLE_RESULTS)/6_final.gds: $(IDLE_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$(IDLE_VARIANT) do-6_report do-gds

idle-layout: $(IDLE_RESULTS)/6_final.gds

# hand-off views of both grades, as for the release, in a folder of their own
idle-views: $(IDLE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views VIEW_SOURCE=$(IDLE_RESULTS) HANDOFF=$(IDLE_HANDOFF) LOGS=$(IDLE_LOGS)

# Own checks on the ECO layout and the patched copy: those of check-own at 1.0 GHz, where the power
# and pulse bars stand, the clock tree at 1.2 GHz, and the power window at 1.2 GHz with its own bar.
# Every check runs, and the target fails if any failed
IDLE_CHECKS := $(IDLE_DIR)/checks
IDLE_CHECK_SETTINGS = CHECKS_WORK=$(IDLE_CHECKS) \
  CHECK_PHY_MODEL="$(addprefix $(IDLE_SRC)/,$(CHECK_PHY_MODEL))" \
  RESET_X_RTL="$(filter-out %/d2d_phy.sv,$(IDLE_RTL_FILES)) $(sort $(wildcard sim/*.sv))" \
  RESET_X_NETLIST=$(IDLE_SYNTH_DIR)/1_2_yosys.v \
  SCAN_ODB=$(IDLE_RESULTS)/6_final.odb CLOCK_TREE_ODB=$(IDLE_RESULTS)/6_final.odb VT_DESIGN=$(IDLE_RESULTS)/6_final.def \
  POWER_LAYOUT=$(IDLE_RESULTS) POWER_WORK=$(IDLE_CHECKS)/power \
  POWER_BENCH_FILES="$(addprefix $(IDLE_SRC)/,$(POWER_BENCH_FILES))"

idle-check-own: $(IDLE_RTL_FILES) $(IDLE_BENCH_FILES)
	@failed=""; \
	$(MAKE) --no-print-directory check-own SPEED_GRADE=1000 $(IDLE_CHECK_SETTINGS) \
	  CHECK_OWN="$(filter-out macro-pulses,$(CHECK_OWN)) idle-macro-pulses" || failed="$$failed check-own"; \
	$(MAKE) --no-print-directory check-clock-tree SPEED_GRADE=1200 $(IDLE_CHECK_SETTINGS) \
	  CLOCK_WORK=$(IDLE_CHECKS)/clock_1200 || failed="$$failed check-clock-tree-1200"; \
	$(MAKE) --no-print-directory power-window-1200 $(IDLE_CHECK_SETTINGS) || failed="$$failed power-window-1200"; \
	test -z "$$failed" || { echo "idle-check-own: FAIL in$$failed"; exit 1; }; \
	echo "idle-check-own: PASS"

# the macro pulse check on the patched copy; make macro-pulses takes its RTL from rtl/ or a commit
IDLE_PULSES_DIR := $(IDLE_CHECKS)/macro_pulses

idle-macro-pulses: $(IDLE_RTL_FILES) $(IDLE_BENCH_FILES) checks/macro_pulses.sv checks/macro_pulses.py
	@$(MAKE) --no-print-directory -s bench-build BENCH_DIR=$(IDLE_PULSES_DIR) BENCH_RTL_SOURCES="$(IDLE_RTL_FILES)" \
	  BENCH_FILES="$(IDLE_BENCH_FILES) checks/macro_pulses.sv" || \
	  { echo "macro_pulses: FAIL, no build of the patched copy, see $(IDLE_PULSES_DIR)/build.log"; exit 1; }
	@$(call bench_version_runs,$(IDLE_PULSES_DIR),pulses,macro_pulses: patched copy)
	@$(PYTHON) checks/macro_pulses.py --folder $(IDLE_PULSES_DIR) --runs $(BENCH_RUNS) --classes $(MACRO_PULSES_CLASSES)

# pictures of the ECO layout, as for the release
idle-picture: $(IDLE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory picture-final PICTURE_SOURCE=$(IDLE_RESULTS) LOGS=$(IDLE_LOGS)

# every testbench run on the patched copy, at the period of SPEED_GRADE
idle-bench: $(IDLE_RTL_FILES) $(IDLE_BENCH_FILES)
	$(MAKE) --no-print-directory bench BENCH_DIR=$(IDLE_DIR)/bench \
	  BENCH_RTL_SOURCES="$(IDLE_RTL_FILES)" BENCH_FILES="$(IDLE_BENCH_FILES)"

# The bad input of the ECO's testbench: release 3.0's RTL (the checkout's rtl/) under the patched
# testbench must fail every run with an idle flit without a cause, and stream68 with no idle flit in
# a full window
IDLE_CONFIRM_DIR := $(IDLE_DIR)/bench_released

idle-confirm: $(IDLE_BENCH_FILES)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(IDLE_CONFIRM_DIR) BENCH_FILES="$(IDLE_BENCH_FILES)" \
	  > $(IDLE_CONFIRM_DIR).log 2>&1; status=$$?; \
	grep -E '^[a-z0-9]+: (pass|FAIL)|^BENCH FAIL' $(IDLE_CONFIRM_DIR).log; \
	uncaused=0; \
	for run in $(BENCH_RUNS); do \
	  grep -q 'idle flit started at the PHY pins in cycle [0-9]* without a cause' $(IDLE_CONFIRM_DIR)/$$run.log && uncaused=$$((uncaused + 1)); \
	done; \
	full=$$(grep -c 'no idle flit left in' $(IDLE_CONFIRM_DIR)/stream68.log); \
	if [ $$status -ne 0 ] && [ $$uncaused -eq $(words $(BENCH_RUNS)) ] && [ $$full -ge 1 ]; then \
	  echo "idle-confirm: PASS, release 3.0's RTL sends an idle flit without a cause in all $$uncaused runs and none in a full window"; \
	else \
	  echo "idle-confirm: FAIL, release 3.0's RTL must fail every run on an idle flit without a cause (seen in $$uncaused of $(words $(BENCH_RUNS))) and stream68 on the full window (seen $$full times)"; \
	  exit 1; \
	fi

# sign-off of the ECO: its function checks at SPEED_GRADE, as CI runs them, and the whole run at
# both grades with the own checks, the RTL comparison and the testbench's bad input, each step running
# even if an earlier one failed
IDLE_FUNCTION_OUT ?= build/signoff/function_idle

idle-function: $(IDLE_DESIGN_1000) $(IDLE_DESIGN_1200)
	signoff run $(IDLE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(IDLE_FUNCTION_OUT)

idle-signoff:
	@status=0; \
	$(MAKE) --no-print-directory idle-synth || status=1; \
	$(MAKE) --no-print-directory idle-layout || status=1; \
	$(MAKE) --no-print-directory idle-views || status=1; \
	signoff run $(IDLE_CONFIG_1200) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(DESIGN_NAME)_idle_1200 || status=1; \
	signoff run $(IDLE_CONFIG_1000) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(DESIGN_NAME)_idle || status=1; \
	$(MAKE) --no-print-directory idle-check-own || status=1; \
	$(MAKE) --no-print-directory idle-rtl-compare || status=1; \
	$(MAKE) --no-print-directory idle-confirm || status=1; \
	exit $$status

# worst paths of the ECO layout at SPEED_GRADE, as make worst-paths reports them, and those through the new cells
idle-worst-paths: $(IDLE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory worst-paths VIEW_SOURCE=$(IDLE_RESULTS) HANDOFF=$(IDLE_HANDOFF) \
	  PATHS_DIR=$(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(IDLE_VARIANT)/paths_$(SPEED_GRADE) PATHS_THROUGH='idle_*'

# the integration notes' tables from the ECO's sign-off runs, hand-off views and own checks
idle-integration-tables:
	$(MAKE) --no-print-directory integration-tables RUN=$(RUN) HANDOFF=$(IDLE_HANDOFF) \
	  SIGNOFF_RUNS="1000=build/signoff/$(DESIGN_NAME)_idle 1200=build/signoff/$(DESIGN_NAME)_idle_1200" \
	  CLOCK_LOGS=$(IDLE_CHECKS)/clock POWER_REPORT=$(IDLE_CHECKS)/power/power_window.txt

# ports of the patched copy against release 3.0's RTL over the ten runs of release 3.0's testbench,
# whose stimulus and checks both versions pass. The first class b difference of every run must be
# an idle flit that one version alone starts
IDLE_RTL_COMPARE_REF ?= a77d57b

idle-rtl-compare: $(IDLE_RTL_FILES)
	$(MAKE) --no-print-directory rtl-compare RTL_COMPARE_REF=$(IDLE_RTL_COMPARE_REF) RTL_FILES="$(IDLE_RTL_FILES)" \
	  RTL_COMPARE_WORK=$(IDLE_DIR)/rtl_compare RTL_COMPARE_EXPECT_FIRST=idle

idle-clean:
	rm -rf $(IDLE_DIR) $(IDLE_HANDOFF) \
	       $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/$(DESIGN_NAME)/$(IDLE_VARIANT))
