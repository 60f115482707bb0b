MUTANT_COMPARE_WORK ?= build/mutant_compare
MUTANT_COMPARE_JOBS ?= 2
MUTANT_COMPARE_WALL ?= 600

# surviving mutants of the sign-off mutation draws (checks/mutant.py)
MUTANT_COMPARE_release := 22 23 25 93 96
MUTANT_COMPARE_linkdown := 23 24 26 93 96
MUTANT_COMPARE_SOURCE_linkdown := $(MUTANT_COMPARE_WORK)/linkdown/src

.PHONY: mutant-compare linkdown-mutant-compare mutant-compare-caught mutant-compare-runs

# one version per folder: the unmutated design (reference) or a mutant (mutantN), each with its
# own copy of the RTL and the bench built as make bench builds it, with the dump bound in
COMPARE_DIR = $(MUTANT_COMPARE_WORK)/$(COMPARE_DRAW)
COMPARE_VERSIONS = reference $(addprefix mutant,$(COMPARE_MUTANTS))

$(COMPARE_DIR)/%/obj/V$(BENCH_TOP): $(COMPARE_RTL_FILES) $(COMPARE_BENCH_FILES) checks/mutant.py checks/mutant_dump.sv tb/bench.mk
	@rm -rf $(COMPARE_DIR)/$*/rtl
	@mkdir -p $(COMPARE_DIR)/$*/rtl
	@cp $(COMPARE_RTL_FILES) $(COMPARE_DIR)/$*/rtl/
	@$(if $(filter mutant%,$*),$(PYTHON) checks/mutant.py $(patsubst mutant%,%,$*) --draw $(COMPARE_DRAW) --folder $(COMPARE_DIR)/$*/rtl)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -s bench-build BENCH_DIR=$(COMPARE_DIR)/$* \
	  BENCH_RTL_SOURCES="$(addprefix $(COMPARE_DIR)/$*/rtl/,$(notdir $(COMPARE_RTL_FILES)))" \
	  BENCH_FILES="$(COMPARE_BENCH_FILES) checks/mutant_dump.sv" || \
	  { echo "mutant_compare: $(COMPARE_DRAW) $* FAIL, no build, see $(COMPARE_DIR)/$*/build.log"; exit 1; }; \
	echo "mutant_compare: $(COMPARE_DRAW) $* built in $$(($$(date +%s) - start)) s"

# every run of every version at seed 1, each with its dump, exit status and log
mutant-compare-runs: $(foreach version,$(COMPARE_VERSIONS),$(COMPARE_DIR)/$(version)/obj/V$(BENCH_TOP))
	@for version in $(COMPARE_VERSIONS); do \
	  start=$$(date +%s.%N); \
	  for run in $(BENCH_RUNS); do \
	    output=$(COMPARE_DIR)/$$version/$$run; \
	    rm -f $$output.dump $$output.log $$output.exit; \
	    timeout $(MUTANT_COMPARE_WALL) $(COMPARE_DIR)/$$version/obj/V$(BENCH_TOP) +test=$$run +seed=1 \
	      +period_ns=$(BENCH_PERIOD_NS) +dump=$$output.dump > $$output.log 2>&1; \
	    echo $$? > $$output.exit; \
	  done; \
	  echo "mutant_compare: $(COMPARE_DRAW) $$version ran $(words $(BENCH_RUNS)) runs in $$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)) s"; \
	done

# arguments: draw, mutant numbers
compare_mutants = failed=""; \
  for number in $(2); do \
    $(PYTHON) checks/mutant_compare.py $$number --draw $(1) --runs $(BENCH_RUNS) \
      --reference $(MUTANT_COMPARE_WORK)/$(1)/reference --mutant $(MUTANT_COMPARE_WORK)/$(1)/mutant$$number || \
      failed="$$failed $$number"; \
  done; \
  test -z "$$failed" || { echo "$@: FAIL for mutants$$failed"; exit 1; }; \
  echo "$@: PASS for mutants $(strip $(2))"

mutant-compare:
	@$(MAKE) --no-print-directory -j $(MUTANT_COMPARE_JOBS) mutant-compare-runs COMPARE_DRAW=release \
	  COMPARE_RTL_FILES="$(RTL_FILES)" COMPARE_BENCH_FILES="$(BENCH_FILES)" COMPARE_MUTANTS="$(MUTANT_COMPARE_release)"
	@$(call compare_mutants,release,$(MUTANT_COMPARE_release))

# the patched copy of the link-down ECO, made here so that the ECO's own copy is left alone
linkdown-mutant-compare:
	@$(PYTHON) eco/patched_copy.py $(foreach patch,$(LINKDOWN_PATCHES),--patch $(patch)) --out $(MUTANT_COMPARE_SOURCE_linkdown)
	@$(MAKE) --no-print-directory -j $(MUTANT_COMPARE_JOBS) mutant-compare-runs COMPARE_DRAW=linkdown \
	  COMPARE_RTL_FILES="$(addprefix $(MUTANT_COMPARE_SOURCE_linkdown)/,$(RTL_FILES))" \
	  COMPARE_BENCH_FILES="$(addprefix $(MUTANT_COMPARE_SOURCE_linkdown)/,$(BENCH_FILES))" \
	  COMPARE_MUTANTS="$(MUTANT_COMPARE_linkdown)"
	@$(call compare_mutants,linkdown,$(MUTANT_COMPARE_linkdown))

# the bad input of the comparison: the testbench catches mutant 99, so its outputs must differ
mutant-compare-caught:
	@$(MAKE) --no-print-directory -j $(MUTANT_COMPARE_JOBS) mutant-compare-runs COMPARE_DRAW=release \
	  COMPARE_RTL_FILES="$(RTL_FILES)" COMPARE_BENCH_FILES="$(BENCH_FILES)" COMPARE_MUTANTS=99
	@log=$(MUTANT_COMPARE_WORK)/release/mutant99/compare.log; \
	$(PYTHON) checks/mutant_compare.py 99 --draw release --runs $(BENCH_RUNS) \
	  --reference $(MUTANT_COMPARE_WORK)/release/reference --mutant $(MUTANT_COMPARE_WORK)/release/mutant99 > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL, .* outputs differ in [1-9]' $$log; then \
	  echo "$@: PASS, the comparison fails on mutant 99 as it must"; \
	else \
	  echo "$@: FAIL, exit $$status where the comparison of mutant 99 must find differing outputs"; \
	  exit 1; \
	fi
