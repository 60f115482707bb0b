ifndef BENCH_TOP
include tb/bench.mk
endif

POPPY ?= poppy
BENCH_SIM_DIR ?= build/tb/poppy
BENCH_SIM_RUNS ?= $(BENCH_RUNS)

.PHONY: bench-sim

# the same runs as tb/bench.mk, four-state, one simulation thread and two build threads
bench-sim: $(BENCH_RTL) $(BENCH_FILES) tools/sim.mk
	@mkdir -p $(BENCH_SIM_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_SIM_DIR)/files.f
	@failed=""; \
	for run in $(BENCH_SIM_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(BENCH_SIM_DIR)/files.f --top $(BENCH_TOP) --seed $(BENCH_SEED) --timescale 1ns/1ps \
	    --threads 1 --build-threads 2 --cache $(BENCH_SIM_DIR)/cache \
	    +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_SIM_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^FIGURE ' $(BENCH_SIM_DIR)/$$run.log | grep -v '^ *$$' | grep -v '^- ' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_SIM_DIR)/$$run.log; then \
	    echo "$$run: pass in $$seconds s"; \
	  else \
	    echo "$$run: FAIL in $$seconds s, see $(BENCH_SIM_DIR)/$$run.log"; \
	    grep -m 3 'BENCH FAIL\|rror' $(BENCH_SIM_DIR)/$$run.log; \
	    failed="$$failed $$run"; \
	  fi; \
	  grep '^FIGURE ' $(BENCH_SIM_DIR)/$$run.log; \
	done; \
	test -z "$$failed"
