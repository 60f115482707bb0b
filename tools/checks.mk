# the simulator's command lines for the project's own checks in checks/checks.mk

POPPY ?= poppy

# four-state run of a check's harness: file list, top module, cache folder, and the top's
# parameters as NAME=VALUE
check_sim = $(POPPY) sim -f $(1) --top $(2) $(addprefix -G ,$(4)) --timescale 1ns/1ps --seed 1 \
            --threads 1 --build-threads 2 --cache $(3)

# A netlist runs on the cells' functions alone, without their specify blocks. GATE_LEVEL
# tells a harness that the block has no parameters left.
check_sim_netlist = $(call check_sim,$(1),$(2),$(3),$(4)) -nospecify -D GATE_LEVEL

# The power check's gate-level run: two-state from a random start, with the harness, the bench
# and the block's own nets in the dump. Synthesis names its nets with a leading underscore, which
# the dump would otherwise leave out. Arguments: file list, top module, build folder, build threads
power_sim_build = $(POPPY) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                  -Wno-ZERODLY -j $(4) --x-initial unique --x-assign unique \
                  --trace --trace-underscore --trace-depth 3 --top-module $(2) --Mdir $(3) -o $(2) -f $(1)
power_sim_run = $(1)/$(2) +verilator+rand+reset+2 +verilator+seed+1

# the dump holds nets, not the cells' pins, and the layout tool gives a net's activity to every pin on it
POWER_VCD_OPTIONS = -nets
