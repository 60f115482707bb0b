DESIGN_NAME := d2d_adapter
NUM_CLASSES ?= 4
NUM_CORES ?= 8
PYTHON ?= python3

RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC ?= constraints/func.sdc

# speed grade, by its link clock frequency in MHz; one layout is built for the faster grade and
# signed off at both. The period of each grade is set in the functional constraints alone
SPEED_GRADE ?= 1200
SPEED_GRADES := 1000 1200
export SPEED_GRADE
LINK_PERIOD_NS := $(shell $(PYTHON) flow/speed_grade.py --sdc constraints/func.sdc --grade $(SPEED_GRADE) --period-ns)
ifeq ($(LINK_PERIOD_NS),)
$(error no link clock period for speed grade $(SPEED_GRADE))
endif
BENCH_PERIOD_NS := $(LINK_PERIOD_NS)
PHY_LEF ?= views/d2d_phy.lef
PHY_LIB_SLOW ?= views/d2d_phy_ss.lib
PHY_LIB_TYPICAL ?= views/d2d_phy_tt.lib
PHY_LIB_FAST ?= views/d2d_phy_ff.lib

FLOW_VARIANT := c$(NUM_CLASSES)

# work folder of the flow; a second one (WORK_HOME=$(CURDIR)/build/pnr) lets two runs go side by side
WORK_HOME ?= $(CURDIR)/build/flow
FLOW_WORK := $(WORK_HOME)
RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
SYNTH_DIR := $(FLOW_WORK)/synth/$(FLOW_VARIANT)
FLOORPLAN_DIR := $(FLOW_WORK)/floorplan/$(FLOW_VARIANT)
EQUIV_DIR := $(realpath $(dir $(FLOW_WORK)))/$(notdir $(FLOW_WORK))/equivalence/$(FLOW_VARIANT)

# the placed layout that signoff's early check reads
PLACED_DEF := $(RESULTS)/3_3_place_gp.def

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# cell policy: no scan-less flops (every flop has a scan twin), no SLVT flops,
# and the platform's own bars on the smallest cells. Thresholds follow the rule of the
# specification's Speed grades section, and the SLVT share is held to its limit below
CELL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* \
                 DHL* DLL* *DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL
SYNTH_DONT_USE := $(CELL_DONT_USE) SDF*
SLVT_LIMIT_PCT := 25

SYNTH_LIBS := $(foreach vt,RVT LVT SLVT,\
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
              $(LIB_DIR)/fakeram_256x64.lib \
              $(LIB_DIR)/fakeregfile_64x64.lib \
              $(PHY_LIB_SLOW)
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef $(LEF_DIR)/fakeregfile_64x64.lef $(PHY_LEF)

include tools/tools.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
       NUM_CORES=$(NUM_CORES) NUM_CLASSES=$(NUM_CLASSES) \
       FLOW_SDC=$(abspath $(FLOW_SDC)) PHY_LEF=$(abspath $(PHY_LEF)) \
       PHY_LIB_SLOW=$(abspath $(PHY_LIB_SLOW)) PHY_LIB_FAST=$(abspath $(PHY_LIB_FAST)) \
       DONT_USE_CELLS='$(CELL_DONT_USE)' $(PNR_TOOLS) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: all synth floorplan place ci-flow equivalence picture congestion clean FORCE
all: place

# synthesis; the input list is a prerequisite too, so a changed file list or view resynthesizes
SYNTH_INPUTS := $(RTL_FILES) $(FLOW_SDC) grade=$(SPEED_GRADE) $(PHY_LIB_SLOW) $(PHY_LEF) $(SYNTH_DONT_USE)
$(SYNTH_DIR)/inputs.txt: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo '$(SYNTH_INPUTS)' | cmp -s - $@ || echo '$(SYNTH_INPUTS)' > $@

$(RESULTS)/1_2_yosys.v: $(RTL_FILES) $(FLOW_SDC) $(PHY_LIB_SLOW) tools/synth.tcl $(SYNTH_DIR)/inputs.txt
	mkdir -p $(SYNTH_DIR) $(RESULTS)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) flow/cell_report.py --netlist $(SYNTH_DIR)/1_2_yosys.v --slvt-limit $(SLVT_LIMIT_PCT) \
	  > $(SYNTH_DIR)/cell_report.txt
	cp $(SYNTH_DIR)/1_2_yosys.v $@
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth

synth: $(RESULTS)/1_synth.odb

# floorplan: outline and plan, then pins and scan flops, macros, taps, grid. The four-class core is
# held at the outline of the RTL freeze (runs/, RTL freeze), which the locked die area binds
FLOORPLAN_CORE_4 := 139.212 208.71

$(FLOORPLAN_DIR)/floorplan.tcl: $(RESULTS)/1_2_yosys.v flow/floorplan.py $(PHY_LEF)
	$(PYTHON) flow/floorplan.py --netlist $< --num-classes $(NUM_CLASSES) \
	  $(if $(FLOORPLAN_CORE_$(NUM_CLASSES)),--core $(FLOORPLAN_CORE_$(NUM_CLASSES))) \
	  --cell-lef $(CELL_LEFS) --macro-lef $(MACRO_LEFS) --out $(FLOORPLAN_DIR)

$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_DIR)/floorplan.tcl flow/pre_floorplan.tcl \
                               flow/pins.tcl flow/scan_swap.tcl
	$(ORFS) do-2_1_floorplan

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb flow/macros.tcl
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_4_floorplan_pdn.odb: $(RESULTS)/2_3_floorplan_tapcell.odb flow/pdn.tcl
	$(ORFS) do-2_4_floorplan_pdn

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_4_floorplan_pdn.odb
	$(ORFS) do-2_floorplan do-2_floorplan.sdc

FLOORPLAN_DEFS := $(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_floorplan,$(RESULTS)/$(stage).def)
floorplan: $(RESULTS)/2_floorplan.odb $(FLOORPLAN_DEFS)

# placement: a first placement to stitch the chains by, then timing-driven global placement
$(RESULTS)/3_1_place_gp_skip_io.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io

$(RESULTS)/3_2_place_iop.odb: $(RESULTS)/3_1_place_gp_skip_io.odb
	$(ORFS) do-3_2_place_iop

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/3_2_place_iop.odb flow/post_global_place.tcl flow/config.mk \
                              flow/spare_cells.tcl flow/spare_table.tcl doc/specification.rst
	$(ORFS) do-3_3_place_gp

place: floorplan $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_1_place_gp_skip_io.def $(PLACED_DEF)

$(RESULTS)/%.def: $(RESULTS)/%.odb
	mkdir -p $(LOGS)
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl > $(LOGS)/$*_def.log 2>&1

# checks that CI holds the flow to; signoff --early reads $(PLACED_DEF) separately
CHECK_FLOORPLAN = FLOORPLAN_PLAN_TCL=$(FLOORPLAN_DIR)/floorplan.tcl BUMP_FILE=$(FLOORPLAN_DIR)/bumps.toml \
                  NUM_CLASSES=$(NUM_CLASSES) \
                  SCAN_CHAINS=16 FLOW_CONFIG=flow/config.mk \
                  LEF_FILES="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)"

ci-flow: place $(RESULTS)/2_floorplan.def
	grep -E -H $(SDC_NO_MATCH) $(SYNTH_DIR)/synth.log $(LOGS)/1_synth.log $(LOGS)/2_1_floorplan.log \
	  $(LOGS)/3_3_place_gp.log > $(REPORTS)/sdc_no_match.txt; test $$? -eq 1 || \
	  (cat $(REPORTS)/sdc_no_match.txt; echo "ci-flow: an SDC line matches nothing"; exit 1)
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb REPORT_DIR=$(REPORTS) CHECK_SDC_FILE=$(FLOW_SDC) \
	  CHECK_LIB_FILES="$(SYNTH_LIBS)" SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(PNR_RUN) flow/ci_checks.tcl > $(LOGS)/ci_checks.log 2>&1 || \
	  (tail -30 $(LOGS)/ci_checks.log; exit 1)
	$(CHECK_FLOORPLAN) CHECK_STAGE=floorplan DEF_FILE=$(RESULTS)/2_floorplan.def \
	  $(PNR_RUN) flow/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || \
	  (tail -30 $(LOGS)/check_floorplan.log; exit 1)
	$(CHECK_FLOORPLAN) CHECK_STAGE=placed DEF_FILE=$(PLACED_DEF) \
	  $(PNR_RUN) flow/check_floorplan.tcl > $(LOGS)/check_placed.log 2>&1 || \
	  (tail -30 $(LOGS)/check_placed.log; exit 1)
	$(MAKE) --no-print-directory spare-cells SPARE_LAYOUT=$(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory spare-cells-bad SPARE_BAD_SOURCE=$(RESULTS)/3_3_place_gp.odb
	@echo "ci-flow: passed; placed DEF for signoff --early: $(PLACED_DEF)"

# judging the placement: a trial global route, and pictures of the floorplan, the placement and the spare cell islands
congestion: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion.tcl RUN_LOG_NAME_STEM=3_3_congestion

IMAGES := $(FLOW_WORK)/images/$(FLOW_VARIANT)
picture: $(RESULTS)/2_floorplan.def $(PLACED_DEF)
	mkdir -p $(IMAGES)
	LEF_FILES="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" IMAGE_WIDTH=1200 \
	  DEF_FILE=$(RESULTS)/2_floorplan.def IMAGE_FILE=$(IMAGES)/floorplan.png \
	  $(VIEW_RUN) flow/picture.tcl > $(LOGS)/picture_floorplan.log 2>&1
	LEF_FILES="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" IMAGE_WIDTH=1200 \
	  DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(IMAGES)/placed.png \
	  $(VIEW_RUN) flow/picture.tcl > $(LOGS)/picture_placed.log 2>&1
	$(PYTHON) flow/layout_picture.py --def $(PLACED_DEF) --view spares --width 700 --out $(IMAGES)/spares.png \
	  $(foreach lef,$(abspath $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)),--lef $(lef)) \
	  > $(LOGS)/picture_spares.log 2>&1 || { tail -20 $(LOGS)/picture_spares.log; exit 1; }

# back end: legal placement, clock tree, routing and finishing; a DEF is kept beside each stage's database
$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/detail_place.tcl
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.tcl flow/post_cts.tcl flow/forwarded_clock.tcl flow/stage_report.tcl tools/layout_constraints.tcl
	$(ORFS) do-4_1_cts do-4_cts

# global routing stops the run on overflow, before detailed routing starts (flow/global_route.tcl)
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/pre_global_route.tcl flow/global_route.tcl tools/hold_repair.tcl
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb flow/final.tcl
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: cts grt route final views eco picture-final
cts: $(RESULTS)/4_cts.odb $(RESULTS)/3_place.def $(RESULTS)/4_cts.def
grt: $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.def
route: grt $(RESULTS)/5_route.odb $(RESULTS)/5_route.def
final: $(RESULTS)/6_final.gds

# hand-off views: GDS, abstract, netlist, and timing and parasitics at each corner, each corner
# in a session of its own; the timing models come from constraints without port drivers, which
# would otherwise be counted into every arc. The shift constraints are resolved per corner in a
# plain OpenROAD session, because the layout tool's clock arrivals differ from the sign-off
# timer's by more than a picosecond
HANDOFF := $(FLOW_WORK)/handoff
ECO_VARIANT := $(FLOW_VARIANT)_eco
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)
VIEW_SOURCE ?= $(ECO_RESULTS)
CORNER_LIBS_slow = $(SYNTH_LIBS)
CORNER_LIBS_typical = $(subst _SS_,_TT_,$(filter-out $(PHY_LIB_SLOW),$(SYNTH_LIBS))) $(PHY_LIB_TYPICAL)
CORNER_LIBS_fast = $(subst _SS_,_FF_,$(filter-out $(PHY_LIB_SLOW),$(SYNTH_LIBS))) $(PHY_LIB_FAST)
VIEW_ENV = VIEW_ODB=$(VIEW_SOURCE)/6_final.odb VIEW_DIR=$(HANDOFF) DESIGN_NAME=$(DESIGN_NAME) \
           PLATFORM_DIR=$(PLATFORM_DIR) LAYER_PARASITICS_FILE=flow/parasitics.tcl \
           RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules
VIEW_KIT_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(filter-out $(PHY_LEF),$(MACRO_LEFS))
VIEW_KIT_LIBS = $(foreach corner,slow typical fast,\
                  $(foreach lib,$(filter-out $(PHY_LIB_SLOW) $(PHY_LIB_TYPICAL) $(PHY_LIB_FAST),$(CORNER_LIBS_$(corner))),\
                    --lib $(corner)=$(lib)))

# Each speed grade gets functional constraints with its period written in, and its own reports at
# the PHY pins. The abstract, timing models and parasitics are written at every grade and must come
# out byte for byte the same, because the hand-off gives one of each per corner for both grades
VIEW_GRADE_WORK := $(LOGS)/views_grades
VIEW_GRADE_FILES := $(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(DESIGN_NAME)_$(corner).lib $(DESIGN_NAME)_$(corner).spef)

views: $(VIEW_SOURCE)/6_final.gds flow/views.tcl checks/handoff_views.py constraints/func.sdc flow/speed_grade.py
	rm -rf $(HANDOFF) $(VIEW_GRADE_WORK)
	mkdir -p $(HANDOFF) $(LOGS)
	cp $(VIEW_SOURCE)/6_final.gds $(HANDOFF)/$(DESIGN_NAME).gds
	cp $(VIEW_SOURCE)/6_final.v $(HANDOFF)/$(DESIGN_NAME).v
	cp $(VIEW_SOURCE)/6_final.def $(HANDOFF)/$(DESIGN_NAME).def
	cp $(PHY_LEF) $(PHY_LIB_SLOW) $(PHY_LIB_TYPICAL) $(PHY_LIB_FAST) $(HANDOFF)/
	for grade in $(SPEED_GRADES); do \
	  period=$$($(PYTHON) flow/speed_grade.py --sdc constraints/func.sdc --grade $$grade --period-ns | awk '{ printf "%d", $$1 * 1000 + 0.5 }'); \
	  test -n "$$period" || exit 1; \
	  sdc=$(HANDOFF)/$(DESIGN_NAME)_$${grade}_func.sdc; \
	  { echo "# generated by make views from constraints/func.sdc for the $$grade MHz speed grade"; echo; \
	    echo "# speed grade"; echo "set link_period $$period"; \
	    sed '/^# speed grade$$/,/^set link_period /d' constraints/func.sdc; } > $$sdc; \
	  ! grep -n 'env(' $$sdc || { echo "views: $$sdc still reads the environment"; exit 1; }; \
	  sed '/set_driving_cell/d' $$sdc > $(LOGS)/views_model_$$grade.sdc; \
	  mkdir -p $(VIEW_GRADE_WORK)/$$grade; \
	  for corner in slow typical fast; do \
	    case $$corner in slow) libs="$(CORNER_LIBS_slow)" ;; typical) libs="$(CORNER_LIBS_typical)" ;; *) libs="$(CORNER_LIBS_fast)" ;; esac; \
	    log=$(LOGS)/views_$${grade}_$$corner.log; \
	    $(VIEW_ENV) VIEW_DIR=$(VIEW_GRADE_WORK)/$$grade VIEW_MODE=func VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libs" \
	      VIEW_SDC=$(LOGS)/views_model_$$grade.sdc $(PNR_RUN) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	    grep '^views ' $$log | sed "s/^views /views $$grade MHz /"; \
	    mv $(VIEW_GRADE_WORK)/$$grade/$(DESIGN_NAME)_$${corner}_phy_pins.rpt $(HANDOFF)/$(DESIGN_NAME)_$${grade}_$${corner}_phy_pins.rpt || exit 1; \
	  done; \
	done
	first=$(VIEW_GRADE_WORK)/$(firstword $(SPEED_GRADES)); \
	for grade in $(SPEED_GRADES); do \
	  for file in $(VIEW_GRADE_FILES); do \
	    cmp $$first/$$file $(VIEW_GRADE_WORK)/$$grade/$$file || \
	      { echo "views: $$file differs between the $(firstword $(SPEED_GRADES)) and $$grade MHz grades"; exit 1; }; \
	  done; \
	done; \
	for file in $(VIEW_GRADE_FILES); do mv $$first/$$file $(HANDOFF)/ || exit 1; done; \
	rm -rf $(VIEW_GRADE_WORK)
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)" ;; typical) libs="$(CORNER_LIBS_typical)" ;; *) libs="$(CORNER_LIBS_fast)" ;; esac; \
	  log=$(LOGS)/views_shift_$$corner.log; \
	  $(VIEW_ENV) VIEW_MODE=shift VIEW_CORNER=$$corner VIEW_LIB_FILES="$$libs" VIEW_SHIFT_SDC=constraints/shift.sdc \
	    VIEW_LEF_FILES="$(VIEW_KIT_LEFS) $(PHY_LEF)" $(VIEW_RUN) flow/views.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep -h '^views ' $$log; \
	done
	commit=$$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain)" || echo -dirty); \
	run="$(notdir $(VIEW_SOURCE))/6_final.odb of $$(date -u -r $(VIEW_SOURCE)/6_final.odb +%Y-%m-%dT%H:%MZ)"; \
	{ echo "file,kind,corner,mode,grade,commit,run"; \
	  for row in $(DESIGN_NAME).gds,gds,,, $(DESIGN_NAME).lef,lef,,, $(DESIGN_NAME).v,netlist,,, $(DESIGN_NAME).def,def,,, \
	             d2d_phy.lef,phy\ lef,,, d2d_phy_ss.lib,phy\ liberty,slow,, d2d_phy_tt.lib,phy\ liberty,typical,, \
	             d2d_phy_ff.lib,phy\ liberty,fast,,; do \
	    echo "$$row,$$commit,$$run"; \
	  done; \
	  for corner in slow typical fast; do \
	    echo "$(DESIGN_NAME)_$$corner.lib,liberty,$$corner,,,$$commit,$$run"; \
	    echo "$(DESIGN_NAME)_$$corner.spef,spef,$$corner,,,$$commit,$$run"; \
	    echo "$(DESIGN_NAME)_shift_$$corner.sdc,sdc,$$corner,shift,,$$commit,$$run"; \
	  done; \
	  for grade in $(SPEED_GRADES); do \
	    echo "$(DESIGN_NAME)_$${grade}_func.sdc,sdc,,func,$$grade,$$commit,$$run"; \
	    for corner in slow typical fast; do \
	      echo "$(DESIGN_NAME)_$${grade}_$${corner}_phy_pins.rpt,report,$$corner,func,$$grade,$$commit,$$run"; \
	    done; \
	  done; } > $(HANDOFF)/manifest.csv
	$(PYTHON) checks/handoff_views.py --dir $(HANDOFF) --design $(DESIGN_NAME) --openroad $(OPENROAD_VIEWER) \
	  --threads $(NUM_CORES) $(foreach grade,$(SPEED_GRADES),--grade $(grade)) \
	  $(foreach lef,$(VIEW_KIT_LEFS),--lef $(lef)) $(VIEW_KIT_LIBS)

# ECO round on the routed database, written as the fill stage of its own variant so that the
# flow's final report and GDS merge run on it unchanged. Its layout is the one signed off
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds flow/eco.tcl flow/forwarded_clock.tcl tools/hold_repair.tcl
	mkdir -p $(ECO_RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco ECO_RESULTS_DIR=$(ECO_RESULTS)
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds

# pictures of the final layout from its DEF: the whole routed layout, and the floorplan and clock
# tree that the README shows, which are committed in doc/images
FINAL_IMAGE_WIDTH ?= 1200
PICTURE_SOURCE ?= $(ECO_RESULTS)
picture-final: $(PICTURE_SOURCE)/6_final.gds flow/final_picture.tcl flow/layout_picture.py
	mkdir -p $(FLOW_WORK)/images
	LEF_FILES="$(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)" IMAGE_WIDTH=$(FINAL_IMAGE_WIDTH) \
	  DEF_FILE=$(PICTURE_SOURCE)/6_final.def IMAGE_FILE=$(FLOW_WORK)/images/final.png \
	  $(VIEW_RUN) flow/final_picture.tcl > $(LOGS)/picture_final.log 2>&1 || { tail -20 $(LOGS)/picture_final.log; exit 1; }
	$(PYTHON) flow/layout_picture.py --def $(PICTURE_SOURCE)/6_final.def --view floorplan --width 320 --out doc/images/layout.png \
	  $(foreach lef,$(abspath $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)),--lef $(lef)) \
	  > $(LOGS)/picture_layout.log 2>&1 || { tail -20 $(LOGS)/picture_layout.log; exit 1; }
	$(PYTHON) flow/layout_picture.py --def $(PICTURE_SOURCE)/6_final.def --view clock --width 480 --out doc/images/clock_tree.png \
	  $(foreach lef,$(abspath $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS)),--lef $(lef)) \
	  > $(LOGS)/picture_clock_tree.log 2>&1 || { tail -20 $(LOGS)/picture_clock_tree.log; exit 1; }

# generated tables of the integration notes, from the sign-off run of each speed grade on one layout,
# the hand-off views of that layout and the clock-tree check's logs; RUN names the run as runs/ does.
# SIGNOFF_RUNS pairs each grade with its run's folder. Nothing is written unless every table is made
SIGNOFF_RUNS ?= 1000=build/signoff/$(DESIGN_NAME) 1200=build/signoff/$(DESIGN_NAME)_1200
CLOCK_LOGS ?= $(CLOCK_WORK)
SPARE_LOG ?= $(SPARE_WORK)/check.log

.PHONY: integration-tables
integration-tables:
	@test -n "$(RUN)" || { echo "integration-tables: name the run, as in RUN=009"; exit 1; }
	notes=$$(mktemp) && cp doc/integration.rst $$notes && \
	  $(PYTHON) doc/integration_tables.py $(foreach run,$(SIGNOFF_RUNS),--signoff-run $(run)) --handoff $(HANDOFF) \
	    --clock-logs $(CLOCK_LOGS) --power-window $(POWER_REPORT) --spare-log $(SPARE_LOG) --run $(RUN) --update $$notes && \
	  $(PYTHON) doc/pin_map.py --def $(HANDOFF)/$(DESIGN_NAME).def --phy-lef $(HANDOFF)/d2d_phy.lef \
	    --run $(RUN) --update $$notes && \
	  cat $$notes > doc/integration.rst; status=$$?; rm -f $$notes; exit $$status

# cells of the final layout by role and by the stage that added them, and the paths that the
# hold buffers pad; the labels are the stage names that flow/cell_roles.py knows
ROLE_DIR := $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)/roles
ROLE_STAGES := synth=$(RESULTS)/1_synth.odb floorplan=$(RESULTS)/2_floorplan.odb place=$(RESULTS)/3_place.odb \
               cts=$(RESULTS)/4_cts.odb grt=$(RESULTS)/5_1_grt.odb route=$(RESULTS)/5_route.odb \
               final=$(RESULTS)/6_final.odb eco=$(ECO_RESULTS)/6_final.odb

.PHONY: cell-roles worst-paths
cell-roles: flow/cell_roles.tcl flow/cell_roles.py
	mkdir -p $(ROLE_DIR)
	for stage in $(ROLE_STAGES); do \
	  label=$${stage%%=*}; nets=""; \
	  test "$$stage" = "$(lastword $(ROLE_STAGES))" && nets=$(ROLE_DIR)/nets.txt; \
	  ROLE_ODB=$${stage#*=} ROLE_CELLS=$(ROLE_DIR)/$$label.txt ROLE_NETS=$$nets \
	    $(PNR_RUN) flow/cell_roles.tcl > $(ROLE_DIR)/$$label.log 2>&1 || { tail -5 $(ROLE_DIR)/$$label.log; exit 1; }; \
	done
	$(PYTHON) flow/cell_roles.py --netlist $(RESULTS)/1_2_yosys.v --nets $(ROLE_DIR)/nets.txt \
	  $(foreach stage,$(ROLE_STAGES),--stage $(firstword $(subst =, ,$(stage)))=$(ROLE_DIR)/$(firstword $(subst =, ,$(stage))).txt) \
	  --out $(ROLE_DIR)/cell_roles.txt --instances $(ROLE_DIR)/instances.txt

# worst endpoints of the final layout in each mode, one corner per session, with the parasitics
# that the hand-off views carry (make views); PATHS_SPEF_slow and PATHS_SPEF_fast can name others.
# The layout sessions' cut of the forwarded clock port holds in func only, where that port is a clock.
# Shift is read from the hand-off's resolved constraints of each corner. The layout tool counts an
# output's -min budget with a reference pin from that register's late arrival, less a reconvergence
# credit, where the sign-off timer counts it from the early arrival, and it read the forwarded clock
# port 15 to 25 ps below sign-off
PATHS_DIR ?= $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)/paths
PATHS_SPEF_slow ?= $(HANDOFF)/$(DESIGN_NAME)_slow.spef
PATHS_SPEF_fast ?= $(HANDOFF)/$(DESIGN_NAME)_fast.spef

worst-paths: flow/worst_paths.tcl
	mkdir -p $(PATHS_DIR)
	@failed=""; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    case $$corner in slow) libs="$(CORNER_LIBS_slow)"; spef=$(PATHS_SPEF_slow) ;; *) libs="$(CORNER_LIBS_fast)"; spef=$(PATHS_SPEF_fast) ;; esac; \
	    sdc=constraints/$$mode.sdc; layout_sdc=""; \
	    test $$mode = func && layout_sdc=$(CURDIR)/tools/layout_constraints.tcl; \
	    test $$mode = shift && sdc=$(HANDOFF)/$(DESIGN_NAME)_shift_$$corner.sdc; \
	    log=$(PATHS_DIR)/$${mode}_$$corner.log; \
	    PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_ODB=$(VIEW_SOURCE)/6_final.odb PATHS_SPEF=$$spef \
	      PATHS_SDC=$$sdc PATHS_LAYOUT_SDC=$$layout_sdc PATHS_LIB_FILES="$$libs" PATHS_DIR=$(PATHS_DIR) \
	      PATHS_THROUGH='$(PATHS_THROUGH)' $(PNR_RUN) flow/worst_paths.tcl > $$log 2>&1 || failed="$$failed $$mode/$$corner"; \
	    grep '^worst_paths: ' $$log || echo "worst_paths: $$mode $$corner FAIL, no result, see $$log"; \
	  done; \
	done; \
	test -z "$$failed" || { echo "worst_paths: FAIL in$$failed"; exit 1; }

# hold buffers of the final layout by endpoint group and cause. The worst hold path through each
# buffer is timed in each mode at the slow and fast corners, and in func at the fast corner without
# derating, with the parasitics and resolved shift constraints that worst-paths reads, and grouped
# on the cell roles. POWER_REPORT (or HOLD_POWER, the power check's instances.json) gives each
# buffer's power at the workload, and HOLD_CAUSES_COMPARE names the hold folder of another layout's
# run, which is compared by group and cause. A session that prints a warning fails, because the
# parasitics of another layout are read with warnings alone and would time every path on wrong wires
HOLD_DIR ?= $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)/hold
HOLD_VIEWS := func_fast func_slow shift_fast shift_slow func_fast_nominal
HOLD_POWER_REPORT ?= $(if $(filter-out file,$(origin POWER_REPORT)),$(POWER_REPORT))
HOLD_POWER ?= $(if $(HOLD_POWER_REPORT),$(dir $(HOLD_POWER_REPORT))timer/workload/instances.json)
HOLD_CAUSES_COMPARE ?=
HOLD_CAUSES_LABEL ?= the layout in $(VIEW_SOURCE)
HOLD_ROLE_STAGE = $(firstword $(subst =, ,$(lastword $(ROLE_STAGES))))

# buffers on paths with less setup slack than the faster grade takes off the period are counted apart
FASTEST_PERIOD_NS = $(shell $(PYTHON) flow/speed_grade.py --sdc constraints/func.sdc --grade $(lastword $(SPEED_GRADES)) --period-ns)
HOLD_SETUP_WATCH ?= $(shell echo $(LINK_PERIOD_NS) $(FASTEST_PERIOD_NS) | awk '{printf "%g", ($$1 - $$2) * 1000}')

.PHONY: hold-causes
hold-causes: cell-roles flow/hold_paths.tcl flow/hold_causes.py
	@test "$(lastword $(ROLE_STAGES))" = "$(HOLD_ROLE_STAGE)=$(VIEW_SOURCE)/6_final.odb" || \
	  { echo "hold_causes: FAIL, the cell roles end at $(lastword $(ROLE_STAGES)), not at $(VIEW_SOURCE)/6_final.odb"; exit 1; }
	@for file in $(PATHS_SPEF_slow) $(PATHS_SPEF_fast) $(HANDOFF)/$(DESIGN_NAME)_shift_slow.sdc \
	             $(HANDOFF)/$(DESIGN_NAME)_shift_fast.sdc $(HOLD_POWER) $(HOLD_POWER_REPORT) \
	             $(if $(HOLD_CAUSES_COMPARE),$(HOLD_CAUSES_COMPARE)/buffers.tsv); do \
	  test -f $$file || { echo "hold_causes: FAIL, no file $$file"; exit 1; }; \
	done
	@for setting in HOLD_SLACK_MARGIN FORWARDED_CLOCK_OFFSET FORWARDED_CLOCK_PORT SCAN_ENABLE_PORT PHY_INSTANCE; do \
	  grep -q "^export $$setting = ." flow/config.mk || { echo "hold_causes: FAIL, no $$setting in flow/config.mk"; exit 1; }; \
	done
	mkdir -p $(HOLD_DIR)
	rm -f $(HOLD_DIR)/*.tsv $(HOLD_DIR)/*.log $(HOLD_DIR)/hold_causes.txt
	@failed=""; \
	for view in $(HOLD_VIEWS); do \
	  mode=$${view%%_*}; corner=fast; derate=""; setup=0; all=""; \
	  case $$view in *_slow*) corner=slow ;; esac; \
	  case $$view in *_nominal) derate=none ;; esac; \
	  case $$view in func_slow) setup=1 ;; esac; \
	  test $$corner = fast && all=$(HOLD_DIR)/$${view}_all.tsv; \
	  case $$corner in slow) libs="$(CORNER_LIBS_slow)"; spef=$(PATHS_SPEF_slow) ;; *) libs="$(CORNER_LIBS_fast)"; spef=$(PATHS_SPEF_fast) ;; esac; \
	  sdc=constraints/$$mode.sdc; layout_sdc=""; \
	  test $$mode = func && layout_sdc=$(CURDIR)/tools/layout_constraints.tcl; \
	  test $$mode = shift && sdc=$(HANDOFF)/$(DESIGN_NAME)_shift_$$corner.sdc; \
	  log=$(HOLD_DIR)/$$view.log; \
	  HOLD_MODE=$$mode HOLD_CORNER=$$corner HOLD_ODB=$(VIEW_SOURCE)/6_final.odb HOLD_SPEF=$$spef HOLD_SDC=$$sdc \
	    HOLD_LAYOUT_SDC=$$layout_sdc HOLD_LIB_FILES="$$libs" HOLD_INSTANCES=$(ROLE_DIR)/instances.txt \
	    HOLD_OUT=$(HOLD_DIR)/$$view.tsv HOLD_ALL_OUT=$$all HOLD_SETUP=$$setup HOLD_DERATE=$$derate \
	    SCAN_ENABLE_PORT=$(call flow_setting,SCAN_ENABLE_PORT) FORWARDED_CLOCK_PORT=$(call flow_setting,FORWARDED_CLOCK_PORT) \
	    FORWARDED_CLOCK_OFFSET=$(call flow_setting,FORWARDED_CLOCK_OFFSET) PHY_INSTANCE=$(call flow_setting,PHY_INSTANCE) \
	    $(PNR_RUN) flow/hold_paths.tcl > $$log 2>&1; status=$$?; \
	  result=$$(grep "^hold_paths: $$mode $$corner: [0-9]* hold buffers" $$log); \
	  warnings=$$(grep -ci 'warning\|error' $$log); \
	  if [ $$status -ne 0 ] || [ -z "$$result" ] || [ ! -s $(HOLD_DIR)/$$view.tsv ] || [ $$warnings -ne 0 ]; then \
	    failed="$$failed $$view"; rm -f $(HOLD_DIR)/$$view.tsv $(HOLD_DIR)/$${view}_all.tsv; \
	    if [ $$warnings -ne 0 ]; then grep -i 'warning\|error' $$log | head -5; else tail -3 $$log; fi; \
	    echo "hold_causes: $$view FAIL, exit $$status, $$warnings warnings or errors, see $$log"; \
	  else echo "$$view: $${result#hold_paths: }"; fi; \
	done; \
	test -z "$$failed" || { echo "hold_causes: FAIL, no timing in$$failed"; exit 1; }
	$(PYTHON) flow/hold_causes.py --nets $(ROLE_DIR)/nets.txt --cells $(ROLE_DIR)/$(HOLD_ROLE_STAGE).txt \
	  --instances $(ROLE_DIR)/instances.txt \
	  $(foreach view,$(HOLD_VIEWS),--timing $(view)=$(HOLD_DIR)/$(view).tsv) \
	  $(foreach view,$(filter %fast %fast_nominal,$(HOLD_VIEWS)),--all $(view)=$(HOLD_DIR)/$(view)_all.tsv) \
	  $(foreach stage,$(wordlist 2,$(words $(ROLE_STAGES)),$(ROLE_STAGES)),--added $(firstword $(subst =, ,$(stage)))=$(ROLE_DIR)/$(firstword $(subst =, ,$(stage))).txt) \
	  $(if $(HOLD_POWER),--power $(HOLD_POWER)) $(if $(HOLD_POWER_REPORT),--power-report $(HOLD_POWER_REPORT)) \
	  --margin $(call flow_setting,HOLD_SLACK_MARGIN) --tightening $(call flow_setting,FORWARDED_CLOCK_OFFSET) \
	  --setup-watch $(HOLD_SETUP_WATCH) --label "$(HOLD_CAUSES_LABEL)" \
	  $(if $(HOLD_CAUSES_COMPARE),--baseline $(HOLD_CAUSES_COMPARE)/buffers.tsv) \
	  --out $(HOLD_DIR)/hold_causes.txt --buffers-out $(HOLD_DIR)/buffers.tsv

# setup endpoints of one layout database at the slow corner under PATH_CLASSES_SLACK ps, read with the
# functional constraints of SPEED_GRADE as the layout sessions read them, and grouped into path classes
PATH_CLASSES_ODB ?= $(RESULTS)/5_1_grt.odb
PATH_CLASSES_SLACK ?= 0
PATH_CLASSES_NAME ?= $(basename $(notdir $(PATH_CLASSES_ODB)))_$(SPEED_GRADE)_$(PATH_CLASSES_SLACK)
PATH_CLASSES_FILE = $(REPORTS)/path_classes_$(PATH_CLASSES_NAME)
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)

.PHONY: path-classes
path-classes: flow/path_classes.tcl flow/path_classes.py
	mkdir -p $(REPORTS) $(LOGS)
	rm -f $(PATH_CLASSES_FILE).txt $(PATH_CLASSES_FILE).rpt
	PATH_CLASSES_ODB=$(PATH_CLASSES_ODB) PATH_CLASSES_SLACK=$(PATH_CLASSES_SLACK) PATH_CLASSES_OUT=$(PATH_CLASSES_FILE).txt \
	  PATH_CLASSES_SDC=$(FLOW_SDC) PATH_CLASSES_LAYOUT_SDC=$(CURDIR)/tools/layout_constraints.tcl \
	  PATH_CLASSES_LIB_FILES="$(CORNER_LIBS_slow)" PLATFORM_DIR=$(PLATFORM_DIR) LAYER_PARASITICS_FILE=flow/parasitics.tcl \
	  SCAN_ENABLE_PORT=$(call flow_setting,SCAN_ENABLE_PORT) FORWARDED_CLOCK_PORT=$(call flow_setting,FORWARDED_CLOCK_PORT) \
	  FORWARDED_CLOCK_OFFSET=$(call flow_setting,FORWARDED_CLOCK_OFFSET) \
	  $(PNR_RUN) flow/path_classes.tcl > $(LOGS)/path_classes_$(PATH_CLASSES_NAME).log 2>&1 || \
	  { tail -5 $(LOGS)/path_classes_$(PATH_CLASSES_NAME).log; exit 1; }
	$(PYTHON) flow/path_classes.py $(PATH_CLASSES_FILE).txt --out $(PATH_CLASSES_FILE).rpt

# setup slack of every end at the slow corner on a stage database, timed as the layout sessions time
# it, and on the final layout with the hand-off SS SPEF, matched by endpoint. The tables give the
# change by path class, the ends that lose most, and the repair aim at each stage that would keep
# every end at or above zero and each allowance. Ends under SETUP_CORRELATION_WINDOW ps on either
# database are compared, so every database lists the ends under SETUP_CORRELATION_SLACK ps, which
# must lie above the window. SETUP_CORRELATION_STAGES can add the clock tree stage
# (cts=$(RESULTS)/4_1_cts.odb). A session that prints a warning fails, because a SPEF of another
# layout is read with warnings alone
SETUP_CORRELATION_DIR ?= $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)/correlation
SETUP_CORRELATION_STAGES ?= grt=$(RESULTS)/5_1_grt.odb
SETUP_CORRELATION_SLACK ?= 1000
SETUP_CORRELATION_WINDOW ?= 200
SETUP_CORRELATION_ALLOWANCES ?= 10 20
SETUP_CORRELATION_LABEL ?= the layout in $(VIEW_SOURCE)

.PHONY: setup-correlation
setup-correlation: flow/setup_correlation.tcl flow/setup_correlation.py flow/path_classes.py
	@for file in $(VIEW_SOURCE)/6_final.odb $(PATHS_SPEF_slow) $(foreach stage,$(SETUP_CORRELATION_STAGES),$(lastword $(subst =, ,$(stage)))); do \
	  test -f $$file || { echo "setup_correlation: FAIL, no file $$file"; exit 1; }; \
	done
	mkdir -p $(SETUP_CORRELATION_DIR)
	rm -f $(SETUP_CORRELATION_DIR)/*.txt $(SETUP_CORRELATION_DIR)/*.log $(SETUP_CORRELATION_DIR)/setup_correlation.rpt
	@for stage in final=$(VIEW_SOURCE)/6_final.odb $(SETUP_CORRELATION_STAGES); do \
	  name=$${stage%%=*}; spef=""; \
	  case $$name in final) parasitics=extracted; spef=$(PATHS_SPEF_slow) ;; grt) parasitics=global_routing ;; *) parasitics=placement ;; esac; \
	  log=$(SETUP_CORRELATION_DIR)/$$name.log; \
	  CORRELATION_ODB=$${stage#*=} CORRELATION_SPEF=$$spef CORRELATION_PARASITICS=$$parasitics \
	    CORRELATION_SLACK=$(SETUP_CORRELATION_SLACK) CORRELATION_OUT=$(SETUP_CORRELATION_DIR)/$$name.txt \
	    CORRELATION_SDC=$(FLOW_SDC) CORRELATION_LAYOUT_SDC=$(CURDIR)/tools/layout_constraints.tcl \
	    CORRELATION_LIB_FILES="$(CORNER_LIBS_slow)" PLATFORM_DIR=$(PLATFORM_DIR) LAYER_PARASITICS_FILE=flow/parasitics.tcl \
	    SCAN_ENABLE_PORT=$(call flow_setting,SCAN_ENABLE_PORT) \
	    $(PNR_RUN) flow/setup_correlation.tcl > $$log 2>&1; status=$$?; \
	  result=$$(grep '^setup_correlation: WNS' $$log); \
	  warnings=$$(grep -ci 'warning\|error' $$log); \
	  if [ $$status -ne 0 ] || [ -z "$$result" ] || [ $$warnings -ne 0 ]; then \
	    grep -i 'warning\|error\|FAIL' $$log | head -5; \
	    echo "setup_correlation: $$name FAIL, exit $$status, $$warnings warnings or errors, see $$log"; exit 1; \
	  fi; \
	  echo "$$name: $${result#setup_correlation: }"; \
	done
	$(PYTHON) flow/setup_correlation.py --final $(SETUP_CORRELATION_DIR)/final.txt \
	  $(foreach stage,$(SETUP_CORRELATION_STAGES),--stage $(firstword $(subst =, ,$(stage)))=$(SETUP_CORRELATION_DIR)/$(firstword $(subst =, ,$(stage))).txt) \
	  --window $(SETUP_CORRELATION_WINDOW) $(foreach allowance,$(SETUP_CORRELATION_ALLOWANCES),--allowance $(allowance)) \
	  --label "$(SETUP_CORRELATION_LABEL) at $(SPEED_GRADE) MHz" --out $(SETUP_CORRELATION_DIR)/setup_correlation.rpt

# equivalence of the placed netlist with the RTL, in functional mode with the chains idle;
# the proof runs in the real folder behind build/, with its inputs one folder below
EQUIV_WALL ?= 1800
EQUIV_LIBS = $(foreach lib,$(SYNTH_LIBS),lib/$(notdir $(lib:.gz=)))

equivalence: $(RESULTS)/3_3_place_gp.odb
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/net $(EQUIV_DIR)/ref $(EQUIV_DIR)/lib
	ODB_FILE=$(RESULTS)/3_3_place_gp.odb NETLIST_FILE=$(EQUIV_DIR)/net/net.v \
	  $(PNR_RUN) flow/write_eq_netlist.tcl > $(EQUIV_DIR)/write_netlist.log 2>&1
	$(REFERENCE_RUN) -o $(EQUIV_DIR)/ref/ref.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	$(foreach lib,$(SYNTH_LIBS),$(if $(filter %.gz,$(lib)),zcat,cat) $(lib) > $(EQUIV_DIR)/lib/$(notdir $(lib:.gz=));)
	sed -e 's|@TOP@|$(DESIGN_NAME)|' -e 's|@THREADS@|$(NUM_CORES)|' -e 's|@WALL@|$(EQUIV_WALL)|' \
	  -e "s|@LIBS@|$(foreach lib,$(EQUIV_LIBS),'$(lib)',)|" -e 's|,\]|]|' $(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) > proof.log 2>&1; status=$$?; tail -3 proof.log; \
	  test $$status -eq 0 || (echo "equivalence: exit $$status, equivalence not proved"; exit 1)

clean:
	rm -rf $(FLOW_WORK)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/logs/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/reports/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT) \
	       $(FLOW_WORK)/objects/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT) \
	       $(SYNTH_DIR) $(FLOORPLAN_DIR) $(FLOW_WORK)/equivalence/$(FLOW_VARIANT) $(FLOW_WORK)/images/$(FLOW_VARIANT)
	rm -rf $(foreach kind,results logs reports objects,$(FLOW_WORK)/$(kind)/asap7/$(DESIGN_NAME)/$(ECO_VARIANT)) \
	       $(HANDOFF) $(FLOW_WORK)/images/final.png

# sign-off: the checks that need only the sources, and the constraints and taps of the placed layout,
# at the grade that the layout is built for; the bench also runs at the other grade's period
SIGNOFF_CONFIG_1000 := signoff/$(DESIGN_NAME).toml
SIGNOFF_CONFIG_1200 := signoff/$(DESIGN_NAME)_1200.toml
SIGNOFF_CONFIG := $(SIGNOFF_CONFIG_$(SPEED_GRADE))
SIGNOFF_CORES ?= 4
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_RECORD ?=

.PHONY: signoff-function signoff-bench-other signoff-early test ci signoff
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/function

OTHER_GRADE := $(firstword $(filter-out $(SPEED_GRADE),$(SPEED_GRADES)))

signoff-bench-other:
	signoff run $(SIGNOFF_CONFIG_$(OTHER_GRADE)) --only bench -j $(SIGNOFF_CORES) --out build/signoff/bench_$(OTHER_GRADE)

signoff-early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_CORES) --out build/signoff/early

# the whole sign-off: synthesis to the GDS at the faster grade, the ECO round and hand-off views, the
# sign-off command at each grade, and the own checks, which run even if sign-off fails. The power and
# pulse checks run at the 1.0 GHz grade, where their bars stand, the clock tree check at both, and the
# power window again at 1.2 GHz with its own idle bar
signoff:
	@status=0; \
	$(MAKE) --no-print-directory final eco views || status=1; \
	signoff run $(SIGNOFF_CONFIG_1200) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(DESIGN_NAME)_1200 || status=1; \
	signoff run $(SIGNOFF_CONFIG_1000) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/$(DESIGN_NAME) || status=1; \
	$(MAKE) --no-print-directory check-own SPEED_GRADE=1000 || status=1; \
	$(MAKE) --no-print-directory check-clock-tree SPEED_GRADE=1200 CLOCK_WORK=$(CLOCK_WORK)_1200 || status=1; \
	$(MAKE) --no-print-directory power-window-1200 || status=1; \
	exit $$status

# project tests that are not pytest's
test:
	$(PYTHON) tests/check_phy_views.py

# continuous integration: every step runs, and the target fails if any failed
ci:
	@failed=""; \
	for step in signoff-function signoff-bench-other ci-flow equivalence signoff-early test; do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi; \
	echo "ci: every step passed"

# own checks of the targets that sign-off does not measure
include checks/checks.mk

# protocol models, outside CI
-include model/model.mk

# testbench and simulation
-include tb/bench.mk
-include tools/sim.mk

# proofs of surviving mutants
include tools/proof.mk


# side-by-side simulation of the surviving mutants, outside CI
include checks/mutant_compare.mk
