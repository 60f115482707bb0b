# the simulator's command lines for the project's own checks in checks/checks.mk

POPPY ?= poppy

# four-state run of a check's harness: file list, top module, cache folder
check_sim = $(POPPY) sim -f $(1) --top $(2) --timescale 1ns/1ps --seed 1 \
            --threads 1 --build-threads 2 --cache $(3)

# a netlist runs on the cells' functions alone, without their specify blocks
check_sim_netlist = $(call check_sim,$(1),$(2),$(3)) -nospecify
