ifndef RESULTS
$(error checks/checks.mk needs RESULTS and the kit's paths from the top Makefile)
endif

include tools/checks.mk

CHECKS_WORK := build/checks

# wall time of one simulation or timing run in seconds; a run that is stopped fails
CHECK_WALL ?= 900
CHECK_OWN := check-reset-x check-reset-x-netlist check-scan check-vt check-clock-tree power-window macro-pulses spare-cells
CHECK_MACRO_MODELS := sim/fakeram_256x64.sv sim/fakeregfile_64x64.sv
CHECK_PHY_MODEL := tb/d2d_phy_pkg.sv tb/d2d_phy_model.sv

.PHONY: check-own $(CHECK_OWN)

# every check runs, and the target fails if any of them failed
check-own:
	@failed=""; \
	for target in $(CHECK_OWN); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	test -z "$$failed" || { echo "check-own: FAIL in$$failed"; exit 1; }; \
	echo "check-own: PASS"

# A simulation passes on exit 0 with its own PASS line. A crash, a time-out or a missing
# line is a failure.
check_verdict = status=$$?; \
  verdict=$$(grep -o '$(1): \(PASS\|FAIL\).*' $(2) | tail -n 1); \
  if [ $$status -ne 0 ] || [ "$${verdict\#$(1): PASS}" = "$$verdict" ]; then \
    grep '^$(1): ' $(2) | grep -v 'PASS\|FAIL' | head -n 20; \
    case "$$verdict" in \
      *FAIL*) echo "$$verdict, see $(2)" ;; \
      *) echo "$(1): FAIL, the simulator exited $$status without a passing verdict, see $(2)" ;; \
    esac; \
    exit 1; \
  fi; \
  echo "$$verdict"

# cell models
# The kit models its cells at the regular threshold only, so the low and super-low threshold
# cells get copies with their suffix.
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_FILES := $(notdir $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v))
CHECK_CELLS := $(foreach vt,R L SL,$(addprefix $(CHECKS_WORK)/cells/$(vt)/,$(CELL_MODEL_FILES)))

$(CHECKS_WORK)/cells/R/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@{ echo "// copied by checks/checks.mk from $<"; cat $<; } > $@

$(CHECKS_WORK)/cells/L/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@{ echo "// copied by checks/checks.mk from $< for the L cells"; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $<; } > $@

$(CHECKS_WORK)/cells/SL/%.v: $(CELL_MODEL_DIR)/%.v
	@mkdir -p $(@D)
	@{ echo "// copied by checks/checks.mk from $< for the SL cells"; sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $<; } > $@

# no unknown control output after a reset of the minimum length, on the RTL
RESET_X_WORK := $(CHECKS_WORK)/reset_x
RESET_X_CYCLES ?= 8
RESET_X_RTL := $(filter-out rtl/d2d_phy.sv,$(RTL_FILES)) $(sort $(wildcard sim/*.sv))

check-reset-x: $(RESET_X_RTL) $(CHECK_PHY_MODEL) checks/reset_x.sv
	@mkdir -p $(RESET_X_WORK)/rtl
	@printf '%s\n' '// written by checks/checks.mk' $^ > $(RESET_X_WORK)/rtl/files.f
	@timeout $(CHECK_WALL) $(call check_sim,$(RESET_X_WORK)/rtl/files.f,reset_x_tb,$(RESET_X_WORK)/rtl/cache,NUM_CLASSES=$(NUM_CLASSES)) \
	  +reset_cycles=$(RESET_X_CYCLES) > $(RESET_X_WORK)/rtl/sim.log 2>&1; \
	  $(call check_verdict,reset_x,$(RESET_X_WORK)/rtl/sim.log)

# the same on a netlist, by default the synthesized one
RESET_X_NETLIST ?= $(RESULTS)/1_2_yosys.v

check-reset-x-netlist: $(CHECK_CELLS) $(CHECK_PHY_MODEL) checks/reset_x.sv
	@mkdir -p $(RESET_X_WORK)/netlist
	@test -f $(RESET_X_NETLIST) || { echo "reset_x: FAIL, no netlist $(RESET_X_NETLIST)"; exit 1; }
	@echo "reset_x: netlist $(RESET_X_NETLIST)"
	@printf '%s\n' '// written by checks/checks.mk' $(RESET_X_NETLIST) $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_PHY_MODEL) checks/reset_x.sv \
	  > $(RESET_X_WORK)/netlist/files.f
	@timeout $(CHECK_WALL) $(call check_sim_netlist,$(RESET_X_WORK)/netlist/files.f,reset_x_tb,$(RESET_X_WORK)/netlist/cache,NUM_CLASSES=$(NUM_CLASSES)) \
	  +reset_cycles=$(RESET_X_CYCLES) > $(RESET_X_WORK)/netlist/sim.log 2>&1; \
	  $(call check_verdict,reset_x,$(RESET_X_WORK)/netlist/sim.log)

# scan shift through every chain of the netlist written from the latest layout database;
# SCAN_NETLIST names a netlist to take instead
SCAN_WORK := $(CHECKS_WORK)/scan
SCAN_ODB = $(firstword $(wildcard $(ECO_RESULTS)/6_final.odb $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)))
SCAN_NETLIST ?=
SCAN_INPUT = $(or $(SCAN_NETLIST),$(SCAN_WORK)/layout.v)

check-scan: $(CHECK_CELLS) $(CHECK_PHY_MODEL) checks/scan_shift.sv checks/scan_chains.py checks/layout_netlist.tcl
	@mkdir -p $(SCAN_WORK)
ifeq ($(SCAN_NETLIST),)
	@test -n "$(SCAN_ODB)" || { echo "scan_shift: FAIL, no placed database in $(RESULTS)"; exit 1; }
	@echo "scan_shift: netlist of $(SCAN_ODB)"
	@ODB_FILE=$(SCAN_ODB) NETLIST_FILE=$(SCAN_INPUT) timeout $(CHECK_WALL) $(PNR_RUN) checks/layout_netlist.tcl > $(SCAN_WORK)/netlist.log 2>&1 || \
	  { tail -n 5 $(SCAN_WORK)/netlist.log; echo "scan_shift: FAIL, no netlist written from $(SCAN_ODB)"; exit 1; }
	@sed -i '1i // written by checks/layout_netlist.tcl from $(SCAN_ODB)' $(SCAN_INPUT)
else
	@echo "scan_shift: netlist $(SCAN_NETLIST)"
endif
	@$(PYTHON) checks/scan_chains.py --netlist $(SCAN_INPUT) --expected $(SCAN_WORK)/expected.txt
	@printf '%s\n' '// written by checks/checks.mk' $(SCAN_INPUT) $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(CHECK_PHY_MODEL) checks/scan_shift.sv \
	  > $(SCAN_WORK)/files.f
	@timeout $(CHECK_WALL) $(call check_sim_netlist,$(SCAN_WORK)/files.f,scan_shift_tb,$(SCAN_WORK)/cache) \
	  +expected=$(SCAN_WORK)/expected.txt > $(SCAN_WORK)/shift.log 2>&1; \
	  $(call check_verdict,scan_shift,$(SCAN_WORK)/shift.log)

# threshold mix of the latest layout, or of the synthesized netlist before there is one
VT_DESIGN = $(firstword $(wildcard $(ECO_RESULTS)/6_final.def $(RESULTS)/6_final.def $(PLACED_DEF) $(RESULTS)/1_2_yosys.v))

check-vt: checks/vt_share.py
	@test -n "$(VT_DESIGN)" || { echo "vt_share: FAIL, no DEF or netlist in $(RESULTS)"; exit 1; }
	@$(PYTHON) checks/vt_share.py $(VT_DESIGN) --limit $(SLVT_LIMIT_PCT)

# spare cell islands of the latest layout against the specification's budget, or of SPARE_LAYOUT
SPARE_WORK ?= $(CHECKS_WORK)/spare_cells
SPARE_LAYOUT ?= $(firstword $(wildcard $(ECO_RESULTS)/6_final.odb $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb 3_3_place_gp.odb)))
SPARE_ENV = SPARE_TABLE_TCL=flow/spare_table.tcl SPARE_CELL_SPEC=doc/specification.rst \
            LEF_FILES="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)"

# runs the check on $(1), logs to $(2) and passes only on exit 0 with its PASS line
spare_check = $(SPARE_ENV) SPARE_LAYOUT=$(1) timeout $(CHECK_WALL) $(PNR_RUN) checks/spare_cells.tcl > $(2) 2>&1

.PHONY: spare-cells spare-cells-bad

spare-cells: checks/spare_cells.tcl flow/spare_table.tcl doc/specification.rst
	@mkdir -p $(SPARE_WORK)
	@test -n "$(SPARE_LAYOUT)" || { echo "spare_cells: FAIL, no placed layout in $(RESULTS)"; exit 1; }
	@$(call spare_check,$(SPARE_LAYOUT),$(SPARE_WORK)/check.log); status=$$?; \
	  grep '^spare_cells: ' $(SPARE_WORK)/check.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^spare_cells: PASS' $(SPARE_WORK)/check.log; then \
	    grep -q '^spare_cells: FAIL' $(SPARE_WORK)/check.log || \
	      echo "spare_cells: FAIL, the layout tool exited $$status without a verdict, see $(SPARE_WORK)/check.log"; \
	    exit 1; \
	  fi

# Bad inputs, each a DEF written from the placed database with one fault, which must fail the check
# for its own reason; the unchanged DEF must pass, so that each failure is the fault's. A fault of
# dont_touch is written as a database, since a DEF does not keep it
SPARE_BAD_SOURCE ?= $(RESULTS)/3_3_place_gp.odb
SPARE_BAD_CASES := none=PASS removed="island tx_framer has 2 of 3 INVx2_ASAP7_75t_R" \
                   untied="spare_link_ctrl_0/A is not tied to its tie cell" \
                   moved="island class_3: control register" slvt="spare_rx_checker_0 is SLVT" \
                   clusters="from its nearest cluster, beyond 13 um" \
                   unchained="spare_tx_framer_60/SI is not on a scan chain" \
                   kept="spare_tx_framer_60 is a dont_touch flop ahead of the tree" \
                   leaf="spare_rx_checker_36 is not dont_touch"

spare-cells-bad: checks/spare_cells.tcl checks/spare_cells_bad.tcl flow/spare_table.tcl doc/specification.rst
	@mkdir -p $(SPARE_WORK)/bad
	@test -f $(SPARE_BAD_SOURCE) || { echo "spare_cells_bad: FAIL, no placed database $(SPARE_BAD_SOURCE)"; exit 1; }
	@failed=""; \
	for entry in $(SPARE_BAD_CASES); do \
	  case=$${entry%%=*}; expected=$${entry#*=}; expected=$${expected#\"}; expected=$${expected%\"}; \
	  case $$case in kept|leaf) def=$(SPARE_WORK)/bad/$$case.odb;; *) def=$(SPARE_WORK)/bad/$$case.def;; esac; \
	  log=$(SPARE_WORK)/bad/$$case.log; \
	  SPARE_LAYOUT=$(SPARE_BAD_SOURCE) SPARE_BAD_CASE=$$case SPARE_BAD_LAYOUT=$$def \
	    $(PNR_RUN) checks/spare_cells_bad.tcl > $(SPARE_WORK)/bad/$$case.write.log 2>&1 || \
	    { echo "spare_cells_bad: $$case: no bad DEF written, see $(SPARE_WORK)/bad/$$case.write.log"; failed="$$failed $$case"; continue; }; \
	  $(call spare_check,$$def,$$log); status=$$?; \
	  verdict=$$(grep '^spare_cells: \(PASS\|FAIL\)' $$log | tail -n 1); \
	  echo "spare_cells_bad: $$case: exit $$status, $$verdict"; \
	  grep -F "$$expected" $$log | grep -v '^spare_cells: \(PASS\|FAIL\)' | head -n 1 | sed "s/^/spare_cells_bad: $$case:   /"; \
	  if [ $$case = none ]; then \
	    [ $$status -eq 0 ] && [ "$${verdict#spare_cells: PASS}" != "$$verdict" ] || failed="$$failed $$case"; \
	  elif [ $$status -ne 1 ] || [ "$${verdict#spare_cells: FAIL}" = "$$verdict" ] || ! grep -qF "$$expected" $$log; then \
	    failed="$$failed $$case"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "spare_cells_bad: FAIL, the check did not answer as expected on$$failed"; exit 1; }; \
	echo "spare_cells_bad: PASS, the check passed the unchanged DEF and failed on each bad one for its own reason"

# insertion and skew of the built tree, in both modes at the slow and fast corners; the
# memories have a typical view only, which stands in at both corners
CLOCK_WORK := $(CHECKS_WORK)/clock
CLOCK_TREE_ODB = $(firstword $(wildcard $(ECO_RESULTS)/6_final.odb $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb)))
CLOCK_TREE_SPEF = $(if $(filter %/6_final.odb,$(CLOCK_TREE_ODB)),$(wildcard $(dir $(CLOCK_TREE_ODB))6_final.spef))
CLOCK_LIBS_slow = $(SYNTH_LIBS)
CLOCK_LIBS_fast = $(subst _SS_,_FF_,$(filter-out $(PHY_LIB_SLOW),$(SYNTH_LIBS))) $(PHY_LIB_FAST)

check-clock-tree: checks/clock_tree.tcl constraints/func.sdc constraints/shift.sdc flow/parasitics.tcl
	@mkdir -p $(CLOCK_WORK)
	@test -n "$(CLOCK_TREE_ODB)" || { echo "clock_tree: FAIL, no database after clock tree synthesis in $(RESULTS)"; exit 1; }
	@failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    log=$(CLOCK_WORK)/$${mode}_$$corner.log; \
	    if [ $$corner = slow ]; then libs="$(CLOCK_LIBS_slow)"; else libs="$(CLOCK_LIBS_fast)"; fi; \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_ODB=$(CLOCK_TREE_ODB) CLOCK_SPEF=$(CLOCK_TREE_SPEF) \
	      CLOCK_LIB_FILES="$$libs" CLOCK_SDC=constraints/$$mode.sdc CLOCK_PARASITICS=flow/parasitics.tcl \
	      PLATFORM_DIR=$(PLATFORM_DIR) timeout $(CHECK_WALL) $(PNR_RUN) checks/clock_tree.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	    grep '^clock_tree: ' $$log || echo "clock_tree: $$mode $$corner FAIL, no result, see $$log"; \
	  done; \
	done; \
	test -z "$$failed" || { echo "clock_tree: FAIL in$$failed on $(CLOCK_TREE_ODB)"; exit 1; }; \
	echo "clock_tree: PASS on $(CLOCK_TREE_ODB)"

# power of the latest layout at the typical corner with its parasitics, on the workload run of the
# bench and on an idle window at the end of that run; the cells' roles come from the stage databases
POWER_WORK := build/power
POWER_LAYOUT ?= $(patsubst %/,%,$(dir $(firstword $(wildcard $(ECO_RESULTS)/6_final.v $(RESULTS)/6_final.v))))
POWER_STAGES ?= $(RESULTS)
POWER_REPORT ?= $(POWER_WORK)/power_window.txt
POWER_WINDOW_CYCLES ?= 256
# the idle bar is half of release 2.0's controlled power in the same window, by this check (run 013)
POWER_IDLE_RELEASE_MW := 15.212
POWER_BARS ?= --max-idle-controlled-mw $(shell echo "scale=3; $(POWER_IDLE_RELEASE_MW) / 2" | bc) --no-pulse-without-access
POWER_MACRO_LIBS = $(filter %/fakeram_256x64.lib %/fakeregfile_64x64.lib,$(SYNTH_LIBS))
POWER_BENCH_FILES := $(CHECK_PHY_MODEL) tb/d2d_link_pkg.sv tb/d2d_far_end_pkg.sv tb/d2d_north_pkg.sv tb/d2d_tb.sv
# The bench comes ahead of the kit's cell models, whose timescale of 1ns/10ps would otherwise pass on
# to it and round the 1.2 GHz grade's half period of 416.5 ps to 420 ps
POWER_SIM_FILES = $(POWER_BENCH_FILES) $(CHECK_CELLS) $(CHECK_MACRO_MODELS) checks/power_window.sv
POWER_ROLE_STAGES = synth=$(POWER_STAGES)/1_synth.odb floorplan=$(POWER_STAGES)/2_floorplan.odb \
                    place=$(POWER_STAGES)/3_place.odb cts=$(POWER_STAGES)/4_cts.odb grt=$(POWER_STAGES)/5_1_grt.odb \
                    route=$(POWER_STAGES)/5_route.odb final=$(POWER_STAGES)/6_final.odb \
                    $(if $(filter $(abspath $(POWER_STAGES)),$(abspath $(POWER_LAYOUT))),,eco=$(POWER_LAYOUT)/6_final.odb)
POWER_ARGS = --layout $(POWER_LAYOUT) --design $(DESIGN_NAME) $(addprefix --stage ,$(POWER_ROLE_STAGES)) \
             --synth-netlist $(POWER_STAGES)/1_2_yosys.v --limits signoff/$(DESIGN_NAME).limits.toml \
             $(addprefix --lef ,$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)) \
             $(addprefix --lib ,$(CORNER_LIBS_typical)) $(addprefix --macro-lib ,$(POWER_MACRO_LIBS)) \
             --timer '$(PNR_RUN)' --vcd-options='$(POWER_VCD_OPTIONS)' \
             --period-ns $(BENCH_PERIOD_NS) --window-cycles $(POWER_WINDOW_CYCLES) --wall $(CHECK_WALL)

.PHONY: power-window power-window-bad

power-window: $(CHECK_CELLS) $(CHECK_MACRO_MODELS) $(POWER_BENCH_FILES) checks/power_window.sv checks/power_window.py \
              checks/power_window.tcl flow/cell_roles.py flow/cell_roles.tcl
	@test -n "$(POWER_LAYOUT)" || { echo "power_window: FAIL, no final layout in $(ECO_RESULTS) or $(RESULTS)"; exit 1; }
	@mkdir -p $(POWER_WORK)
	@$(PYTHON) checks/power_window.py $(POWER_ARGS) --work $(POWER_WORK) --report $(POWER_REPORT) \
	  $(addprefix --sim-file ,$(POWER_SIM_FILES)) \
	  --sim-build '$(call power_sim_build,$(POWER_WORK)/sim/files.f,power_window_tb,$(POWER_WORK)/sim/obj,$(NUM_CORES))' \
	  --sim-run '$(call power_sim_run,$(POWER_WORK)/sim/obj,power_window_tb)' \
	  --bench-args '+test=workload +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS)' $(POWER_BARS)

# the same at the 1.2 GHz grade, in a folder of its own. Release 2.0's idle figure was measured at
# 1.0 GHz, so its bar is that figure scaled to the grade's frequency, then halved
POWER_IDLE_RELEASE_GRADE := 1000
POWER_IDLE_1200_MW = $(shell echo "scale=3; $(POWER_IDLE_RELEASE_MW) * 1200 / $(POWER_IDLE_RELEASE_GRADE) / 2" | bc)

.PHONY: power-window-1200

power-window-1200:
	@$(MAKE) --no-print-directory power-window SPEED_GRADE=1200 POWER_WORK=$(POWER_WORK)_1200 \
	  POWER_REPORT=$(POWER_WORK)_1200/power_window.txt \
	  POWER_BARS="--max-idle-controlled-mw $(POWER_IDLE_1200_MW) --no-pulse-without-access"

# Bad inputs on the dump of the last power-window run, each of which must fail the check for its
# own reason: a window that ends 64 cycles after the run, the dump without the net on the read
# clock of one ingress regfile, and a bench period 10 ps longer than the dump's clock
POWER_BAD_WORK := $(POWER_WORK)/bad
POWER_BAD_MACRO ?= u_tx_ingress.gen_queue[0].u_queue.u_macro
POWER_BAD_PIN ?= rclk
POWER_BAD_PERIOD_NS = $(shell echo "$(BENCH_PERIOD_NS) + 0.01" | bc)

power-window-bad: checks/power_window.py checks/power_window.tcl
	@test -f $(POWER_WORK)/workload.vcd -a -f $(POWER_WORK)/sim/workload.log -a -f $(POWER_WORK)/roles/nets.txt || \
	  { echo "power_window_bad: FAIL, no dump of a power-window run in $(POWER_WORK)"; exit 1; }
	@mkdir -p $(POWER_BAD_WORK)
	@net=$$(awk -F'\t' '{gsub(/\\/, "")} $$1 == "pin" && $$2 == "$(POWER_BAD_MACRO)" && $$3 == "$(POWER_BAD_PIN)" {print $$5}' \
	  $(POWER_WORK)/roles/nets.txt); \
	code=$$(awk '$$1 == "$$var" && $$5 == "'"$$net"'" {print $$4}' $(POWER_WORK)/workload.vcd); \
	test -n "$$net" -a "$$(echo $$code | wc -w)" -eq 1 -a "$$(awk '$$1 == "$$var" && $$4 == "'"$$code"'"' $(POWER_WORK)/workload.vcd | wc -l)" -eq 1 || \
	  { echo "power_window_bad: FAIL, no net of its own on $(POWER_BAD_MACRO) pin $(POWER_BAD_PIN) in the dump"; exit 1; }; \
	awk -v code="$$code" 'defs && $$1 == "$$var" && $$4 == code {next} /^\$$enddefinitions/ {defs = 0} \
	  !defs && (substr($$0, 2) == code || $$2 == code) {next} {print}' defs=1 $(POWER_WORK)/workload.vcd > $(POWER_BAD_WORK)/unpinned.vcd; \
	failed=""; \
	for case in late unpinned period; do \
	  if [ $$case = late ]; then options="--dump $(POWER_WORK)/workload.vcd --window-end -64"; expected="lies outside the dump"; \
	  elif [ $$case = period ]; then options="--dump $(POWER_WORK)/workload.vcd --period-ns $(POWER_BAD_PERIOD_NS)"; \
	    expected="does not run at the bench's period"; \
	  else options="--dump $(POWER_BAD_WORK)/unpinned.vcd"; expected="has no signal for $(POWER_BAD_MACRO) pin $(POWER_BAD_PIN)"; fi; \
	  $(PYTHON) checks/power_window.py $(POWER_ARGS) --work $(POWER_BAD_WORK)/$$case --report $(POWER_BAD_WORK)/$$case.txt \
	    --sim-log $(POWER_WORK)/sim/workload.log $$options > $(POWER_BAD_WORK)/$$case.log 2>&1; status=$$?; \
	  verdict=$$(tail -n 1 $(POWER_BAD_WORK)/$$case.log); \
	  echo "power_window_bad: $$case: exit $$status, $$verdict"; \
	  if [ $$status -ne 1 ] || [ "$${verdict#power_window: FAIL, }" = "$$verdict" ] || ! echo "$$verdict" | grep -qF "$$expected"; then \
	    failed="$$failed $$case"; \
	  fi; \
	done; \
	test -z "$$failed" || { echo "power_window_bad: FAIL, the check did not fail as expected on$$failed"; exit 1; }; \
	echo "power_window_bad: PASS, the check failed on all three bad inputs for the expected reason"

# Bad inputs of the checks that settle the findings F1 to F7 (design review): each an edit of
# checks/mutant.py in a copy of rtl/, with the run that must catch it and a text of the failure it
# must print. The copies compile without optimization, which takes under a minute a build instead of
# a quarter of an hour and changes nothing that the runs see
FINDINGS_WORK := build/findings/bad
FINDINGS_WALL ?= 300
FINDINGS_OPT ?= -O0
FINDINGS_BAD_CASES := retry_timer_nak retry_nak_range checker_nak_restart north_credit_wrap north_credit_early \
                      link_received_early link_mismatch_hold link_write_in_effect packer_drained_retry \
                      link_write_under_mode_flit link_adopt_with_write link_mismatch_unset link_mismatch_pending
findings_run_retry_timer_nak := errors
findings_text_retry_timer_nak := read of 00000005: value 00000002, expected 00000001
findings_run_retry_nak_range := errors
findings_text_retry_nak_range := after a NAK with acknowledgement
findings_run_checker_nak_restart := errors
findings_text_checker_nak_restart := with a later request in the same episode
findings_run_north_credit_wrap := credits
findings_text_north_credit_wrap := expected the maximum of 255
findings_run_north_credit_early := credits
findings_text_north_credit_early := expected 3 cycles later
findings_run_link_received_early := modes
findings_text_link_received_early := so earlier flits are missing
findings_run_link_mismatch_hold := modes
findings_text_link_mismatch_hold := mismatch cleared by a later init flit: the adapter still in init
findings_run_link_write_in_effect := modes
findings_text_link_write_in_effect := expected a retrain into retry-256
findings_run_packer_drained_retry := modes
findings_text_packer_drained_retry := read of 00000007: value 00000000, expected 00000001
findings_run_link_write_under_mode_flit := modes
findings_text_link_write_under_mode_flit := write of 00000001: value 00000002, expected 00000000
findings_run_link_adopt_with_write := modes
findings_text_link_adopt_with_write := the same-cycle outcome at exactly one gap
findings_run_link_mismatch_unset := modes
findings_text_link_mismatch_unset := the same-cycle outcome at exactly one gap
findings_run_link_mismatch_pending := modes
findings_text_link_mismatch_pending := mismatch bit of STATUS still set in a read taken

.PHONY: findings-bad

$(FINDINGS_WORK)/%/obj/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_FILES) checks/mutant.py tb/bench.mk
	@rm -rf $(FINDINGS_WORK)/$*/rtl
	@mkdir -p $(FINDINGS_WORK)/$*/rtl
	@cp $(RTL_FILES) $(FINDINGS_WORK)/$*/rtl/
	@$(PYTHON) checks/mutant.py $* --folder $(FINDINGS_WORK)/$*/rtl
	@+$(MAKE) --no-print-directory -s bench-build BENCH_DIR=$(FINDINGS_WORK)/$* OPT_FAST=$(FINDINGS_OPT) \
	  BENCH_RTL_SOURCES="$(addprefix $(FINDINGS_WORK)/$*/rtl/,$(notdir $(RTL_FILES)))" || \
	  { echo "findings_bad: $*: FAIL, no build, see $(FINDINGS_WORK)/$*/build.log"; exit 1; }

# A case passes when its run ends in its closing BENCH FAIL line with the text among the failures.
# A pass, a crash without the closing line, the bench's watchdog or the wall time fails it
define findings_bad_case
log=$(FINDINGS_WORK)/$(1)/$(findings_run_$(1)).log; \
timeout $(FINDINGS_WALL) $(FINDINGS_WORK)/$(1)/obj/V$(BENCH_TOP) +test=$(findings_run_$(1)) +seed=$(BENCH_SEED) \
  +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
closing=$$(grep '^BENCH PASS\|^BENCH FAIL: ' $$log | tail -n 1); \
found=$$(grep '^BENCH FAIL cycle ' $$log | grep -F -m 1 '$(findings_text_$(1))'); \
echo "findings_bad: $(1): run $(findings_run_$(1)) exit $$status, $${closing:-no closing line}"; \
test -z "$$found" || echo "findings_bad: $(1):   $$found"; \
if [ $$status -eq 124 ] || [ "$${closing#BENCH FAIL: }" = "$$closing" ] || [ -z "$$found" ] || grep -q 'watchdog: run' $$log; then \
  failed="$$failed $(1)"; \
fi;
endef

findings-bad: $(foreach case,$(FINDINGS_BAD_CASES),$(FINDINGS_WORK)/$(case)/obj/V$(BENCH_TOP))
	@failed=""; \
	$(foreach case,$(FINDINGS_BAD_CASES),$(call findings_bad_case,$(case))) \
	test -z "$$failed" || { echo "findings_bad: FAIL, no expected failure on$$failed"; exit 1; }; \
	echo "findings_bad: PASS, each of the $(words $(FINDINGS_BAD_CASES)) edits failed its run with the expected text"

# Bad input of the exchange sweeps: release 4.0's RTL, taken from its commit, on which each sweep must fail
# The copy compiles without optimization, as for findings-bad
EXCHANGE_BAD_WORK := build/exchange/bad
EXCHANGE_BAD_COMMIT := 07f7a44
EXCHANGE_BAD_WALL ?= 300
EXCHANGE_BAD_OPT ?= -O0
EXCHANGE_BAD_CASES := far_first_raw both_raw adapter_first_raw answer_raw far_first_retry both_retry \
                      adapter_first_retry answer_retry nak_retry
exchange_run_far_first_raw := exchange
exchange_text_far_first_raw := far end completes first in raw, phase [0-9]+: [0-9]+ of 4 flits from the far end were not delivered north
exchange_run_both_raw := exchange
exchange_text_both_raw := both ends complete together in raw, phase [0-9]+: [0-9]+ of 4 flits from the far end were not delivered north
exchange_run_adapter_first_raw := exchange
exchange_text_adapter_first_raw := adapter completes first in raw, phase [0-9]+: 2 init flits with the complete bit set left the PHY transmit pins
exchange_run_answer_raw := exchange
exchange_text_answer_raw := answer after completion in raw, offset -[0-9]+: no init flit answered
exchange_run_far_first_retry := exchange
exchange_text_far_first_retry := far end completes first in retry-256, phase [0-9]+: SEQ_ERRORS reads [1-9][0-9]*, expected 0
exchange_run_both_retry := exchange
exchange_text_both_retry := both ends complete together in retry-256, phase [0-9]+: SEQ_ERRORS reads [1-9][0-9]*, expected 0
exchange_run_adapter_first_retry := exchange
exchange_text_adapter_first_retry := adapter completes first in retry-256, phase [0-9]+: 2 init flits with the complete bit set left the PHY transmit pins
exchange_run_answer_retry := exchange
exchange_text_answer_retry := answer after completion in retry-256, offset [1-8]: no init flit answered
exchange_run_nak_retry := exchange
exchange_text_nak_retry := NAK after completion in retry-256, offset [1-8]: no NAK within 43 cycles
EXCHANGE_BAD_RUNS := $(sort $(foreach case,$(EXCHANGE_BAD_CASES),$(exchange_run_$(case))))

.PHONY: exchange-bad

# the file list follows the copy, packages first, whatever rtl/ holds now
$(EXCHANGE_BAD_WORK)/obj/V$(BENCH_TOP): $(BENCH_FILES) tb/bench.mk
	@rm -rf $(EXCHANGE_BAD_WORK)/rtl
	@mkdir -p $(EXCHANGE_BAD_WORK)
	@git archive $(EXCHANGE_BAD_COMMIT) rtl | tar -x -C $(EXCHANGE_BAD_WORK) && test -f $(EXCHANGE_BAD_WORK)/rtl/d2d_adapter.sv || \
	  { echo "exchange_bad: FAIL, no RTL from commit $(EXCHANGE_BAD_COMMIT)"; exit 1; }
	@+$(MAKE) --no-print-directory -s bench-build BENCH_DIR=$(EXCHANGE_BAD_WORK) OPT_FAST=$(EXCHANGE_BAD_OPT) \
	  BENCH_RTL_SOURCES="$$(ls $(EXCHANGE_BAD_WORK)/rtl/*_pkg.sv) $$(ls $(EXCHANGE_BAD_WORK)/rtl/*.sv | grep -v '_pkg\.sv$$')" || \
	  { echo "exchange_bad: FAIL, no build, see $(EXCHANGE_BAD_WORK)/build.log"; exit 1; }

# A case passes when a BENCH FAIL line of its run matches its text. A run that passes, ends without
# its closing BENCH FAIL line, meets the bench's watchdog or the wall time fails every case of it
define exchange_bad_case
found=$$(grep '^BENCH FAIL cycle ' $(EXCHANGE_BAD_WORK)/$(exchange_run_$(1)).log | grep -E -m 1 '$(exchange_text_$(1))'); \
if [ -n "$$found" ] && [ "$${stopped#* $(exchange_run_$(1)) }" = "$$stopped" ]; then \
  echo "exchange_bad: $(1): $$found"; \
else \
  echo "exchange_bad: $(1): no BENCH FAIL line of run $(exchange_run_$(1)) matches '$(exchange_text_$(1))'"; \
  failed="$$failed $(1)"; \
fi;
endef

exchange-bad: $(EXCHANGE_BAD_WORK)/obj/V$(BENCH_TOP)
	@failed=""; stopped=" "; \
	for run in $(EXCHANGE_BAD_RUNS); do \
	  log=$(EXCHANGE_BAD_WORK)/$$run.log; \
	  timeout $(EXCHANGE_BAD_WALL) $(EXCHANGE_BAD_WORK)/obj/V$(BENCH_TOP) +test=$$run +seed=$(BENCH_SEED) \
	    +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  closing=$$(grep '^BENCH PASS\|^BENCH FAIL: ' $$log | tail -n 1); \
	  echo "exchange_bad: run $$run exit $$status, $${closing:-no closing line}"; \
	  if [ $$status -eq 124 ] || [ "$${closing#BENCH FAIL: }" = "$$closing" ] || grep -q 'watchdog: run' $$log; then \
	    stopped="$$stopped$$run "; \
	  fi; \
	done; \
	$(foreach case,$(EXCHANGE_BAD_CASES),$(call exchange_bad_case,$(case))) \
	test -z "$$failed" || { echo "exchange_bad: FAIL, no expected failure on$$failed"; exit 1; }; \
	echo "exchange_bad: PASS, each of the $(words $(EXCHANGE_BAD_CASES)) sweeps failed on release 4.0's RTL with the expected text"
