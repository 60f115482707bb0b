# the simulator's command lines for the project's own checks in checks/checks.mk

POPPY ?= poppy

# four-state run of a check's harness: file list, top module, cache folder, and the top's
# parameters as NAME=VALUE
check_sim = $(POPPY) sim -f $(1) --top $(2) $(addprefix -G ,$(4)) --timescale 1ns/1ps --seed 1 \
            --threads 1 --build-threads 2 --cache $(3)

# A netlist runs on the cells' functions alone, without their specify blocks. GATE_LEVEL
# tells a harness that the block has no parameters left.
check_sim_netlist = $(call check_sim,$(1),$(2),$(3),$(4)) -nospecify -D GATE_LEVEL
