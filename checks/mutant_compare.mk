MUTANT_COMPARE_WORK ?= build/mutant_compare
MUTANT_COMPARE_JOBS ?= 2
MUTANT_COMPARE_WALL ?= 600

# surviving mutants of the sign-off mutation draw (checks/mutant.py), and one that the bench catches
MUTANT_COMPARE_SURVIVORS := 24 25 28 90 94
MUTANT_COMPARE_CAUGHT := 99

.PHONY: mutant-compare mutant-compare-caught mutant-compare-runs

# bench build of the RTL copied into $(1)/rtl, as make bench builds it, with $(2) bound in;
# $(3) names the version in the messages and $(4) lists its RTL files
define bench_version
start=$$(date +%s); \
$(MAKE) --no-print-directory -s bench-build BENCH_DIR=$(1) \
  BENCH_RTL_SOURCES="$(4)" \
  BENCH_FILES="$(BENCH_FILES) $(2)" || \
  { echo "$(3) FAIL, no build, see $(1)/build.log"; exit 1; }; \
echo "$(3) built in $$(($$(date +%s) - start)) s"
endef

# every run of the bench built in $(1) at seed 1, each with its exit status, its log and the file
# that the bound module writes to the plusarg $(2); $(3) names the version in the message
define bench_version_runs
start=$$(date +%s.%N); \
for run in $(BENCH_RUNS); do \
  output=$(1)/$$run; \
  rm -f $$output.$(2) $$output.log $$output.exit; \
  timeout $(MUTANT_COMPARE_WALL) $(1)/obj/V$(BENCH_TOP) +test=$$run +seed=1 \
    +period_ns=$(BENCH_PERIOD_NS) +$(2)=$$output.$(2) > $$output.log 2>&1; \
  echo $$? > $$output.exit; \
done; \
echo "$(3) ran $(words $(BENCH_RUNS)) runs in $$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)) s"
endef

# one version per folder: the unmutated design (reference) or a mutant (mutantN), each with its
# own copy of the RTL and the bench built as make bench builds it, with the dump bound in
COMPARE_VERSIONS = reference $(addprefix mutant,$(COMPARE_MUTANTS))

# the mutant builds share the compile slots of MUTANT_COMPARE_JOBS through the plus below
$(MUTANT_COMPARE_WORK)/%/obj/V$(BENCH_TOP): $(RTL_FILES) $(BENCH_FILES) checks/mutant.py checks/mutant_dump.sv tb/bench.mk
	@rm -rf $(MUTANT_COMPARE_WORK)/$*/rtl
	@mkdir -p $(MUTANT_COMPARE_WORK)/$*/rtl
	@cp $(RTL_FILES) $(MUTANT_COMPARE_WORK)/$*/rtl/
	@$(if $(filter mutant%,$*),$(PYTHON) checks/mutant.py $(patsubst mutant%,%,$*) --folder $(MUTANT_COMPARE_WORK)/$*/rtl)
	@+$(call bench_version,$(MUTANT_COMPARE_WORK)/$*,checks/mutant_dump.sv,mutant_compare: $*,$(addprefix $(MUTANT_COMPARE_WORK)/$*/rtl/,$(notdir $(RTL_FILES))))

# every run of every version at seed 1, each with its dump, exit status and log
mutant-compare-runs: $(foreach version,$(COMPARE_VERSIONS),$(MUTANT_COMPARE_WORK)/$(version)/obj/V$(BENCH_TOP))
	@$(foreach version,$(COMPARE_VERSIONS),$(call bench_version_runs,$(MUTANT_COMPARE_WORK)/$(version),dump,mutant_compare: $(version));)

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

# versions of the RTL comparison and the macro pulse check, one folder each: the checkout's rtl/
# (checkout) or a commit's (commit-HASH), a commit's RTL with that commit's ECO patch applied
# (commit-HASH-eco), and for a bad input a mutant of checks/mutant.py applied to a commit's RTL
# (commit-HASH-mutantN)
commit_of = $(shell git rev-parse --verify --quiet --short=7 '$(1)^{commit}' 2>/dev/null)
version_commit = $(patsubst commit-%,%,$(firstword $(subst -mutant, ,$(subst -eco,,$(1)))))
version_eco = $(findstring -eco,$(1))
version_mutant = $(if $(findstring -mutant,$(1)),$(lastword $(subst -mutant, ,$(1))))
version_name = $(if $(1),$(if $(call commit_of,$(1)),commit-$(call commit_of,$(1)),unknown-commit),checkout)

# RTL files of a version, ordered as make bench orders rtl/
version_rtl = $(if $(filter checkout,$(1)),$(RTL_FILES),$(filter %.sv,$(shell git ls-tree --name-only $(call version_commit,$(1)) rtl/)))
version_sources = $(addprefix $(1)/rtl/,$(notdir $(sort $(filter %_pkg.sv,$(call version_rtl,$(2)))) $(sort $(filter-out %_pkg.sv,$(call version_rtl,$(2))))))

# a commit's RTL is taken from the repository, so edits in rtl/ rebuild the checkout alone
copy_version = rm -rf $(1)/rtl && mkdir -p $(1)/rtl && \
  $(if $(filter checkout,$(2)),cp $(RTL_FILES) $(1)/rtl/,git archive $(call version_commit,$(2)) rtl | tar -x -C $(1)) \
  $(if $(call version_eco,$(2)),&& git show $(call version_commit,$(2)):eco/rtl.patch | patch -s -p1 -d $(1)) \
  $(if $(call version_mutant,$(2)),&& $(PYTHON) checks/mutant.py $(call version_mutant,$(2)) --folder $(1)/rtl)

# ports of the checkout's RTL against a release's, over the ten runs. The reference is release 4.0,
# commit 07f7a44. Release 3.1's RTL is commit 6a7e200's with its ECO patch (RTL_COMPARE_REF_ECO=1)
RTL_COMPARE_WORK ?= build/rtl_compare
RTL_COMPARE_REF ?= 07f7a44
RTL_COMPARE_REF_ECO ?= 0
RTL_COMPARE_CHECKOUT ?=
RTL_COMPARE_STRICT ?= 0
# idle: pass only where the first class b difference of every run is an idle flit of one version
RTL_COMPARE_EXPECT_FIRST ?=
RTL_COMPARE_JOBS ?= 2

# the bad input: release 2.0 against its own RTL with its retry-68 pass-through stuck off (the
# packer_pack_out edit), which the bench catches
RTL_COMPARE_BAD_REF ?= cb941d2
RTL_COMPARE_BAD_MUTANT ?= packer_pack_out

.PHONY: rtl-compare rtl-compare-bad rtl-compare-first-bad

# each build runs its own two compile jobs, so RTL_COMPARE_JOBS builds take twice as many threads
$(RTL_COMPARE_WORK)/checkout/obj/V$(BENCH_TOP): $(RTL_FILES)
$(RTL_COMPARE_WORK)/%/obj/V$(BENCH_TOP): $(BENCH_FILES) $(wildcard sim/*.sv) checks/mutant.py checks/mutant_dump.sv tb/bench.mk
	@$(call copy_version,$(RTL_COMPARE_WORK)/$*,$*)
	@$(call bench_version,$(RTL_COMPARE_WORK)/$*,checks/mutant_dump.sv,rtl_compare: $*,$(call version_sources,$(RTL_COMPARE_WORK)/$*,$*))

rtl_compare_release = $(call version_name,$(RTL_COMPARE_REF))$(if $(filter 1,$(RTL_COMPARE_REF_ECO)),-eco)
rtl_compare_checkout = $(call version_name,$(RTL_COMPARE_CHECKOUT))
rtl_compare_bad_release = $(call version_name,$(RTL_COMPARE_BAD_REF))
rtl_compare_bad_mutant = $(rtl_compare_bad_release)-mutant$(RTL_COMPARE_BAD_MUTANT)

# $(1) is the release and $(2) the version compared against it
rtl_compare_command = $(PYTHON) checks/rtl_compare.py --runs $(BENCH_RUNS) \
  --release $(RTL_COMPARE_WORK)/$(1) --checkout $(RTL_COMPARE_WORK)/$(2) --list $(RTL_COMPARE_WORK)/$(2)/differences.txt \
  $(if $(filter 1,$(RTL_COMPARE_STRICT)),--strict) $(if $(RTL_COMPARE_EXPECT_FIRST),--expect-first $(RTL_COMPARE_EXPECT_FIRST))

rtl-compare:
	@test -z "$(filter unknown-commit%,$(rtl_compare_release) $(rtl_compare_checkout))" || \
	  { echo "rtl_compare: FAIL, $(strip $(if $(filter unknown-commit%,$(rtl_compare_release)),$(RTL_COMPARE_REF)) \
	  $(if $(filter unknown-commit,$(rtl_compare_checkout)),$(RTL_COMPARE_CHECKOUT))) is not a commit of the repository"; exit 2; }
	@$(MAKE) --no-print-directory -j $(RTL_COMPARE_JOBS) \
	  $(RTL_COMPARE_WORK)/$(rtl_compare_release)/obj/V$(BENCH_TOP) $(RTL_COMPARE_WORK)/$(rtl_compare_checkout)/obj/V$(BENCH_TOP)
	@$(call bench_version_runs,$(RTL_COMPARE_WORK)/$(rtl_compare_release),dump,rtl_compare: $(rtl_compare_release))
	@$(call bench_version_runs,$(RTL_COMPARE_WORK)/$(rtl_compare_checkout),dump,rtl_compare: $(rtl_compare_checkout))
	@log=$(RTL_COMPARE_WORK)/compare.log; \
	$(call rtl_compare_command,$(rtl_compare_release),$(rtl_compare_checkout)) > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	exit $$status

rtl-compare-bad:
	@test "$(rtl_compare_bad_release)" != unknown-commit || \
	  { echo "rtl_compare: FAIL, $(RTL_COMPARE_BAD_REF) is not a commit of the repository"; exit 2; }
	@$(MAKE) --no-print-directory -j $(RTL_COMPARE_JOBS) \
	  $(RTL_COMPARE_WORK)/$(rtl_compare_bad_release)/obj/V$(BENCH_TOP) $(RTL_COMPARE_WORK)/$(rtl_compare_bad_mutant)/obj/V$(BENCH_TOP)
	@$(call bench_version_runs,$(RTL_COMPARE_WORK)/$(rtl_compare_bad_release),dump,rtl_compare: $(rtl_compare_bad_release))
	@$(call bench_version_runs,$(RTL_COMPARE_WORK)/$(rtl_compare_bad_mutant),dump,rtl_compare: $(rtl_compare_bad_mutant))
	@log=$(RTL_COMPARE_WORK)/compare_bad.log; \
	$(call rtl_compare_command,$(rtl_compare_bad_release),$(rtl_compare_bad_mutant)) > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	if [ $$status -eq 1 ] && grep -q '^rtl_compare: FAIL, .*class b differences in [1-9]' $$log; then \
	  echo "$@: PASS, the comparison fails with class b differences on mutant $(RTL_COMPARE_BAD_MUTANT) of $(RTL_COMPARE_BAD_REF) as it must"; \
	else \
	  echo "$@: FAIL, exit $$status where the comparison of mutant $(RTL_COMPARE_BAD_MUTANT) of $(RTL_COMPARE_BAD_REF) must find class b differences"; \
	  exit 1; \
	fi

# the bad input of the first-difference rule: the mutant of rtl-compare-bad, whose first class b
# difference is not an idle flit, so the comparison with the rule must fail on it
rtl-compare-first-bad: rtl-compare-bad
	@log=$(RTL_COMPARE_WORK)/compare_first_bad.log; \
	$(call rtl_compare_command,$(rtl_compare_bad_release),$(rtl_compare_bad_mutant)) --expect-first idle > $$log 2>&1; \
	status=$$?; \
	grep '^rtl_compare: \|first class b' $$log; \
	if [ $$status -eq 1 ] && grep -q '^rtl_compare: FAIL, .*not an idle flit: [1-9]' $$log; then \
	  echo "$@: PASS, the first-difference rule fails on mutant $(RTL_COMPARE_BAD_MUTANT) of $(RTL_COMPARE_BAD_REF) as it must"; \
	else \
	  echo "$@: FAIL, exit $$status where the first-difference rule must fail on mutant $(RTL_COMPARE_BAD_MUTANT) of $(RTL_COMPARE_BAD_REF)"; \
	  exit 1; \
	fi

# macro clock pulses against accesses, over the ten runs on the checkout's RTL
MACRO_PULSES_WORK ?= build/macro_pulses
MACRO_PULSES_COMMIT ?=
# the bench runs the adapter at its default class count
MACRO_PULSES_CLASSES ?= 4

# the bad input: release 2.0, where one clock gated by either access pulses both regfile ports
MACRO_PULSES_BAD_REF ?= cb941d2

.PHONY: macro-pulses macro-pulses-bad

$(MACRO_PULSES_WORK)/checkout/obj/V$(BENCH_TOP): $(RTL_FILES)
$(MACRO_PULSES_WORK)/%/obj/V$(BENCH_TOP): $(BENCH_FILES) $(wildcard sim/*.sv) checks/mutant.py checks/macro_pulses.sv tb/bench.mk
	@$(call copy_version,$(MACRO_PULSES_WORK)/$*,$*)
	@$(call bench_version,$(MACRO_PULSES_WORK)/$*,checks/macro_pulses.sv,macro_pulses: $*,$(call version_sources,$(MACRO_PULSES_WORK)/$*,$*))

macro_pulses_version = $(call version_name,$(MACRO_PULSES_COMMIT))

macro-pulses:
	@test "$(macro_pulses_version)" != unknown-commit || \
	  { echo "macro_pulses: FAIL, $(MACRO_PULSES_COMMIT) is not a commit of the repository"; exit 2; }
	@$(MAKE) --no-print-directory $(MACRO_PULSES_WORK)/$(macro_pulses_version)/obj/V$(BENCH_TOP)
	@$(call bench_version_runs,$(MACRO_PULSES_WORK)/$(macro_pulses_version),pulses,macro_pulses: $(macro_pulses_version))
	@$(PYTHON) checks/macro_pulses.py --folder $(MACRO_PULSES_WORK)/$(macro_pulses_version) --runs $(BENCH_RUNS) \
	  --classes $(MACRO_PULSES_CLASSES)

macro-pulses-bad:
	@mkdir -p $(MACRO_PULSES_WORK)
	@log=$(MACRO_PULSES_WORK)/bad.log; \
	$(MAKE) --no-print-directory macro-pulses MACRO_PULSES_COMMIT=$(MACRO_PULSES_BAD_REF) > $$log 2>&1; \
	status=$$?; \
	cat $$log; \
	if [ $$status -ne 0 ] && grep -q '^macro_pulses: FAIL for pulses without access on [1-9][^;]*$$' $$log; then \
	  echo "$@: PASS, the check fails on $(MACRO_PULSES_BAD_REF) for pulses without access alone, as it must"; \
	else \
	  echo "$@: FAIL, exit $$status where the check on $(MACRO_PULSES_BAD_REF) must fail for pulses without access alone"; \
	  exit 1; \
	fi
