BENCH_TOP := d2d_tb
BENCH_DIR ?= build/tb/bench
BENCH_SEED ?= 1
BENCH_PERIOD_NS ?= 1.0
BENCH_RUNS ?= workload latency stream68 errors credits config modes link exchange reset

# the phy stub of rtl/ gives way to the simulation model in tb/
BENCH_RTL_SOURCES ?= $(or $(RTL_FILES),$(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))
BENCH_RTL := $(filter-out rtl/d2d_phy.sv %/d2d_phy.sv,$(BENCH_RTL_SOURCES)) $(sort $(wildcard sim/*.sv))
BENCH_FILES := tb/d2d_phy_pkg.sv tb/d2d_phy_model.sv tb/d2d_link_pkg.sv tb/d2d_far_end_pkg.sv tb/d2d_north_pkg.sv tb/d2d_tb.sv
BENCH_BINARY := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  -j 2 --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
	  $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -n 40 $(BENCH_DIR)/build.log; exit 1)

# a run passes when its last line before the simulator's own closing lines is BENCH PASS
bench: $(BENCH_BINARY)
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$run +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$run.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(sed '/^- .*Verilog \$$finish/,$$d' $(BENCH_DIR)/$$run.log | grep -v '^FIGURE ' | grep -v '^ *$$' | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$run.log; then \
	    echo "$$run: pass in $$seconds s"; \
	  else \
	    echo "$$run: FAIL in $$seconds s, see $(BENCH_DIR)/$$run.log"; \
	    grep -m 3 'BENCH FAIL\|%Error' $(BENCH_DIR)/$$run.log; \
	    failed="$$failed $$run"; \
	  fi; \
	  grep '^FIGURE ' $(BENCH_DIR)/$$run.log; \
	done; \
	test -z "$$failed"
