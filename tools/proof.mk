# equivalence proofs of surviving mutants against the unmutated RTL, from checks/mutant.py

PROOF_WORK ?= build/proof
PROOF_THREADS ?= 4
PROOF_WALL ?= 1200
# The clock gate wrapper enters both sides as the ICG's latch and AND (PROOF_CLOCK_GATE): the bit-level
# netlist would keep the kit cell from its Liberty view, and the reference would read its model
PROOF_CLOCK_GATE := checks/proof_clock_gate.sv
PROOF_COMMON := rtl/d2d_pkg.sv $(PROOF_CLOCK_GATE)

# the first bit-level stage needs a library with an inverter, a buffer and a NAND, and maps nothing
PROOF_LIBS = $(strip $(foreach lib,$(SYNTH_LIBS),$(if $(findstring _RVT_SS_,$(lib)),$(lib))))

proof_reference = $(GATESYN) ref --top $(1) -G NUM_CLASSES=$(NUM_CLASSES) --threads $(PROOF_THREADS)

# Each run is stopped at its budget and again a minute later from outside. Only exit 0 is a
# proof and exit 1 a difference: 2 (no answer), a time-out or a crash fails the target.
proof_run = start=$$(date +%s.%N); \
  timeout $$(($(PROOF_WALL) + 60)) $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
  grep -h 'Found difference for\|Verdict:' $(1).out | sed 's/^.*\[eqcheck\] /  /'

# arguments: mutant number or edit name, expected result (equivalent or different), module, proof
# (reset: from a reset with the registers free; paired: register by register, from any state), and
# the module's other RTL files. eqcheck refuses a path through a symbolic link, so its runs go in the
# real folder
define proof_mutant
	@rm -rf $(PROOF_WORK)/$(1)
	@mkdir -p $(PROOF_WORK)/$(1)/original $(PROOF_WORK)/$(1)/mutant
	@$(PYTHON) checks/mutant.py $(1) --output $(PROOF_WORK)/$(1)/mutant/$(3).sv
	@$(call proof_reference,$(3)) -o $(PROOF_WORK)/$(1)/original/reference.v $(PROOF_COMMON) $(5) rtl/$(3).sv \
	  > $(PROOF_WORK)/$(1)/original/reference.log 2>&1 || \
	  { tail -n 5 $(PROOF_WORK)/$(1)/original/reference.log; echo "$@: FAIL, no reference of the RTL"; exit 1; }
	@$(call proof_reference,$(3)) -o $(PROOF_WORK)/$(1)/mutant/reference.v $(PROOF_COMMON) $(5) $(PROOF_WORK)/$(1)/mutant/$(3).sv \
	  > $(PROOF_WORK)/$(1)/mutant/reference.log 2>&1 || \
	  { tail -n 5 $(PROOF_WORK)/$(1)/mutant/reference.log; echo "$@: FAIL, no reference of the mutant"; exit 1; }
	@PROOF_LIB_FILES="$(PROOF_LIBS)" PROOF_RTL_FILES="$(PROOF_COMMON) $(5) $(PROOF_WORK)/$(1)/mutant/$(3).sv" PROOF_TOP=$(3) \
	  PROOF_NETLIST=$(PROOF_WORK)/$(1)/mutant/$(3).gates.v PROOF_THREADS=$(PROOF_THREADS) NUM_CLASSES=$(NUM_CLASSES) \
	  $(GATESYN) tools/proof_gates.tcl > $(PROOF_WORK)/$(1)/mutant/gates.log 2>&1 && \
	  test -s $(PROOF_WORK)/$(1)/mutant/$(3).gates.v || \
	  { tail -n 5 $(PROOF_WORK)/$(1)/mutant/gates.log; echo "$@: FAIL, no gate netlist of the mutant"; exit 1; }
	@for job in netlist $(4); do \
	  sed -e 's|@THREADS@|$(PROOF_THREADS)|' -e 's|@WALL@|$(PROOF_WALL)|' -e 's|@TOP@|$(3)|' tools/proof_$$job.yaml > $(PROOF_WORK)/$(1)/$$job.yaml; \
	done
	@cd -P $(PROOF_WORK)/$(1) && $(call proof_run,netlist); \
	  if [ $$status -ne 0 ] || ! grep -q 'Verdict: EQUIVALENT' netlist.out; then \
	    echo "$@: FAIL, exit $$status after $$seconds s: the gate netlist is not proved equal to the mutant, see $$PWD/netlist.out"; \
	    exit 1; \
	  fi; \
	  echo "$@: gate netlist equal to the mutant register by register ($$seconds s)"
	@cd -P $(PROOF_WORK)/$(1) && $(call proof_run,$(4)); \
	  case "$(2):$$status" in \
	    equivalent:0) grep -q 'Verdict: EQUIVALENT' $(4).out && \
	      echo "$@: PASS, proved equivalent to the unmutated $(3) $(if $(filter reset,$(4)),from reset,register by register from any state) ($$seconds s)" ;; \
	    different:1) grep -q 'Verdict: NOT-EQUIVALENT' $(4).out && \
	      echo "$@: PASS, a counterexample as expected of this mutant ($$seconds s, trace $$PWD/difference.vcd)" ;; \
	    *) false ;; \
	  esac || { echo "$@: FAIL, exit $$status after $$seconds s where the mutant must be $(2), see $$PWD/$(4).out"; exit 1; }
endef

.PHONY: proof-mutant93 proof-mode-wait proof-eco-mutant26 proof-unpacker-ready

proof-mutant93:
	$(call proof_mutant,93,equivalent,link_ctrl,reset,)

# the bad input of the proof: the testbench catches this edit of link_ctrl (the mode flit timer
# starting at 32 after a write), so the proof must fail on it
proof-mode-wait:
	$(call proof_mutant,link_mode_wait,different,link_ctrl,reset,)

# mutant 26 of the draw on the RTL with the idle-flit ECO applied, in rx_unpacker, which the ECO does
# not change: it alters only combinational logic, so registers pair one to one
proof-eco-mutant26:
	$(call proof_mutant,unpacker_bytes_next_two,equivalent,rx_unpacker,paired,rtl/rx_byte_rotate.sv)

# its bad input: a flit that goes on in rx_unpacker forgets that it is ready, which changes the next
# state of flit_ready, so the proof must fail on it
proof-unpacker-ready:
	$(call proof_mutant,unpacker_ready_hold,different,rx_unpacker,paired,rtl/rx_byte_rotate.sv)
