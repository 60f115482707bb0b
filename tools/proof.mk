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

proof_reference = $(GATESYN) ref --top $(1) -G NUM_CLASSES=$(NUM_CLASSES) --threads $(PROOF_THREADS) --empty-blackboxes

# The whole block enters with stand-ins for the clock mux, the PHY (its PLL as a wire and its pins
# behind an empty module) and the memory macros, which stay black boxes. Its clock is refclk, and it
# runs in functional mode.
PROOF_BLOCK_STANDINS := checks/proof_clock_mux.sv checks/proof_phy.sv checks/proof_macros.sv
proof_block_files = $(PROOF_BLOCK_STANDINS) $(filter-out $(PROOF_COMMON) rtl/clock_gate.sv rtl/clock_mux.sv rtl/d2d_phy.sv rtl/$(1).sv,$(RTL_FILES))

# clock of each kind of proof
PROOF_CLOCK_reset := clk
PROOF_CLOCK_paired := clk
PROOF_CLOCK_block := refclk

# Each run is stopped at its budget and again a minute later from outside. Only exit 0 is a
# proof and exit 1 a difference: 2 (no answer), a time-out or a crash fails the target.
proof_run = start=$$(date +%s.%N); \
  timeout $$(($(PROOF_WALL) + 60)) $(EQCHECK) --config $(1).yaml > $(1).out 2>&1; status=$$?; \
  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
  grep -h 'Found difference for\|Verdict:' $(1).out | sed 's/^.*\[eqcheck\] /  /'

# arguments: mutant number or edit name, expected result (equivalent or different), top module,
# proof (reset: from a reset with the registers free; paired: register by register, from any state;
# block: reset with the registers free on the whole block), the other RTL files, and the module that
# the mutant changes where it is not the top. eqcheck refuses a path through a symbolic link, so its
# runs go in the real folder
define proof_mutant
	@rm -rf $(PROOF_WORK)/$(1)
	@mkdir -p $(PROOF_WORK)/$(1)/original $(PROOF_WORK)/$(1)/mutant
	@$(PYTHON) checks/mutant.py $(1) --output $(PROOF_WORK)/$(1)/mutant/$(or $(6),$(3)).sv
	@$(call proof_reference,$(3)) -o $(PROOF_WORK)/$(1)/original/reference.v $(PROOF_COMMON) $(5) rtl/$(or $(6),$(3)).sv \
	  > $(PROOF_WORK)/$(1)/original/reference.log 2>&1 || \
	  { tail -n 5 $(PROOF_WORK)/$(1)/original/reference.log; echo "$@: FAIL, no reference of the RTL"; exit 1; }
	@$(call proof_reference,$(3)) -o $(PROOF_WORK)/$(1)/mutant/reference.v $(PROOF_COMMON) $(5) $(PROOF_WORK)/$(1)/mutant/$(or $(6),$(3)).sv \
	  > $(PROOF_WORK)/$(1)/mutant/reference.log 2>&1 || \
	  { tail -n 5 $(PROOF_WORK)/$(1)/mutant/reference.log; echo "$@: FAIL, no reference of the mutant"; exit 1; }
	@PROOF_LIB_FILES="$(PROOF_LIBS)" PROOF_RTL_FILES="$(PROOF_COMMON) $(5) $(PROOF_WORK)/$(1)/mutant/$(or $(6),$(3)).sv" PROOF_TOP=$(3) \
	  PROOF_NETLIST=$(PROOF_WORK)/$(1)/mutant/$(3).gates.v PROOF_THREADS=$(PROOF_THREADS) NUM_CLASSES=$(NUM_CLASSES) \
	  $(GATESYN) tools/proof_gates.tcl > $(PROOF_WORK)/$(1)/mutant/gates.log 2>&1 && \
	  test -s $(PROOF_WORK)/$(1)/mutant/$(3).gates.v || \
	  { tail -n 5 $(PROOF_WORK)/$(1)/mutant/gates.log; echo "$@: FAIL, no gate netlist of the mutant"; exit 1; }
	@for job in netlist $(4); do \
	  sed -e 's|@THREADS@|$(PROOF_THREADS)|' -e 's|@WALL@|$(PROOF_WALL)|' -e 's|@TOP@|$(3)|' -e 's|@CLOCK@|$(PROOF_CLOCK_$(4))|' \
	    tools/proof_$$job.yaml > $(PROOF_WORK)/$(1)/$$job.yaml; \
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
	      echo "$@: PASS, proved equivalent to the unmutated $(3) $(if $(filter paired,$(4)),register by register from any state,from reset) ($$seconds s)" ;; \
	    different:1) grep -q 'Verdict: NOT-EQUIVALENT' $(4).out && \
	      echo "$@: PASS, a counterexample as expected of this mutant ($$seconds s, trace $$PWD/difference.vcd)" ;; \
	    *) false ;; \
	  esac || { echo "$@: FAIL, exit $$status after $$seconds s where the mutant must be $(2), see $$PWD/$(4).out"; exit 1; }
endef

.PHONY: proof-mutant94 proof-mode-wait proof-mutant26 proof-unpacker-ready proof-mutant24 proof-mutant25 \
  proof-header-lane proof-mutant28 proof-valid-reset proof-mutant90 proof-wait-off

proof-mutant94:
	$(call proof_mutant,94,equivalent,link_ctrl,reset,)

# the bad input of the proof: the testbench catches this edit of link_ctrl (the mode flit timer
# starting at 32 after a write), so the proof must fail on it
proof-mode-wait:
	$(call proof_mutant,link_mode_wait,different,link_ctrl,reset,)

# mutant 26 alters only combinational logic of rx_unpacker, so registers pair one to one
proof-mutant26:
	$(call proof_mutant,26,equivalent,rx_unpacker,paired,rtl/rx_byte_rotate.sv)

# its bad input: a flit that goes on in rx_unpacker forgets that it is ready, which changes the next
# state of flit_ready, so the proof must fail on it
proof-unpacker-ready:
	$(call proof_mutant,unpacker_ready_hold,different,rx_unpacker,paired,rtl/rx_byte_rotate.sv)

# the packer mutants of the write window on the transmit input, tx_ingress, tx_packer and link_ctrl,
# which drive the packer's beats and mode; the North flits rule on a third beat is applied there
PROOF_TRANSMIT_INPUT := checks/proof_macros.sv checks/proof_transmit_input.sv rtl/regfile_64x64.sv rtl/tx_ingress.sv rtl/link_ctrl.sv

proof-mutant24:
	$(call proof_mutant,24,equivalent,proof_transmit_input,reset,$(PROOF_TRANSMIT_INPUT),tx_packer)

proof-mutant25:
	$(call proof_mutant,25,equivalent,proof_transmit_input,reset,$(PROOF_TRANSMIT_INPUT),tx_packer)

# their bad input: byte 2 of link beat 0 is taken as header, which drops a byte of every 68-byte
# flit that starts there, so the proof must fail on it
proof-header-lane:
	$(call proof_mutant,packer_header_lane,different,proof_transmit_input,reset,$(PROOF_TRANSMIT_INPUT),tx_packer)

# the link beat number with its readers, tx_framer and retry_buffer
PROOF_TRANSMIT := checks/proof_macros.sv checks/proof_transmit.sv rtl/sram_sp_256x64.sv rtl/tx_framer.sv rtl/retry_buffer.sv

proof-mutant28:
	$(call proof_mutant,28,equivalent,proof_transmit,reset,$(PROOF_TRANSMIT),tx_packer)

# its bad input: the link beat register leaves reset valid, so a beat reaches the framer
proof-valid-reset:
	$(call proof_mutant,packer_valid_reset,different,proof_transmit,reset,$(PROOF_TRANSMIT),tx_packer)

# mutant 90 of tx_framer on the whole block: alone, the framer would take a NAK that ends without a
# new acknowledgement, and credit counts that go back, which its drivers never give it
proof-mutant90:
	$(call proof_mutant,90,equivalent,d2d_adapter,block,$(call proof_block_files,tx_framer),tx_framer)

# its bad input: mutant 99, no idle flit for a change that waits, which the testbench catches
proof-wait-off:
	$(call proof_mutant,99,different,d2d_adapter,block,$(call proof_block_files,tx_framer),tx_framer)
