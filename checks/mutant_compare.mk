MUTANT_COMPARE_WORK ?= build/mutant_compare
MUTANT_COMPARE_JOBS ?= 2
MUTANT_COMPARE_WALL ?= 600

# surviving mutants of the sign-off mutation draw (checks/mutant.py), and one that the bench catches
MUTANT_COMPARE_SURVIVORS := 23 24 26 93 96
MUTANT_COMPARE_CAUGHT := 99

.PHONY: mutant-compare mutant-compare-caught mutant-compare-runs

# one version per folder: the unmutated design (reference) or a mutant (mutantN), each with its
# own copy of the RTL and the bench built as make bench builds it, with the dump bound in
COMPARE_VERSIONS = reference $(addprefix mutant,$(COMPARE_MUTANTS))

$(MUTANT_COMPARE_WORK)/%/obj/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_FILES) checks/mutant.py checks/mutant_dump.sv tb/bench.mk
	@rm -rf $(MUTANT_COMPARE_WORK)/$*/rtl
	@mkdir -p $(MUTANT_COMPARE_WORK)/$*/rtl
	@cp $(RTL_FILES) $(MUTANT_COMPARE_WORK)/$*/rtl/
	@$(if $(filter mutant%,$*),$(PYTHON) checks/mutant.py $(patsubst mutant%,%,$*) --folder $(MUTANT_COMPARE_WORK)/$*/rtl)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -s bench-build BENCH_DIR=$(MUTANT_COMPARE_WORK)/$* \
	  BENCH_RTL_SOURCES="$(addprefix $(MUTANT_COMPARE_WORK)/$*/rtl/,$(notdir $(RTL_FILES)))" \
	  BENCH_FILES="$(BENCH_FILES) checks/mutant_dump.sv" || \
	  { echo "mutant_compare: $* FAIL, no build, see $(MUTANT_COMPARE_WORK)/$*/build.log"; exit 1; }; \
	echo "mutant_compare: $* built in $$(($$(date +%s) - start)) s"

# every run of every version at seed 1, each with its dump, exit status and log
mutant-compare-runs: $(foreach version,$(COMPARE_VERSIONS),$(MUTANT_COMPARE_WORK)/$(version)/obj/V$(BENCH_TOP))
	@for version in $(COMPARE_VERSIONS); do \
	  start=$$(date +%s.%N); \
	  for run in $(BENCH_RUNS); do \
	    output=$(MUTANT_COMPARE_WORK)/$$version/$$run; \
	    rm -f $$output.dump $$output.log $$output.exit; \
	    timeout $(MUTANT_COMPARE_WALL) $(MUTANT_COMPARE_WORK)/$$version/obj/V$(BENCH_TOP) +test=$$run +seed=1 \
	      +period_ns=$(BENCH_PERIOD_NS) +dump=$$output.dump > $$output.log 2>&1; \
	    echo $$? > $$output.exit; \
	  done; \
	  echo "mutant_compare: $$version ran $(words $(BENCH_RUNS)) runs in $$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)) s"; \
	done

compare_command = $(PYTHON) checks/mutant_compare.py $(1) --runs $(BENCH_RUNS) \
  --reference $(MUTANT_COMPARE_WORK)/reference --mutant $(MUTANT_COMPARE_WORK)/mutant$(1)

mutant-compare:
	@$(MAKE) --no-print-directory -j $(MUTANT_COMPARE_JOBS) mutant-compare-runs COMPARE_MUTANTS="$(MUTANT_COMPARE_SURVIVORS)"
	@failed=""; \
	for number in $(MUTANT_COMPARE_SURVIVORS); do \
	  $(call compare_command,$$number) || failed="$$failed $$number"; \
	done; \
	test -z "$$failed" || { echo "$@: FAIL for mutants$$failed"; exit 1; }; \
	echo "$@: PASS for mutants $(MUTANT_COMPARE_SURVIVORS)"

# the bad input of the comparison: the testbench catches this mutant, so its outputs must differ
mutant-compare-caught:
	@$(MAKE) --no-print-directory -j $(MUTANT_COMPARE_JOBS) mutant-compare-runs COMPARE_MUTANTS=$(MUTANT_COMPARE_CAUGHT)
	@log=$(MUTANT_COMPARE_WORK)/mutant$(MUTANT_COMPARE_CAUGHT)/compare.log; \
	$(call compare_command,$(MUTANT_COMPARE_CAUGHT)) > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && grep -q 'FAIL, .* outputs differ in [1-9]' $$log; then \
	  echo "$@: PASS, the comparison fails on mutant $(MUTANT_COMPARE_CAUGHT) as it must"; \
	else \
	  echo "$@: FAIL, exit $$status where the comparison of mutant $(MUTANT_COMPARE_CAUGHT) must find differing outputs"; \
	  exit 1; \
	fi
