foreach lib $::env(PROOF_LIB_FILES) {
  read_liberty $lib
}
set_thread_count $::env(PROOF_THREADS)

# registers as written, so that each pairs with one of the reference
set_register_policy keep
set_keep_registers
set_reset_inputs reset

read_rtl -top $::env(PROOF_TOP) -empty_blackboxes \
  -parameter NUM_CLASSES=$::env(NUM_CLASSES) \
  {*}$::env(PROOF_RTL_FILES)

# The equivalence checker takes only a netlist as its candidate, so the mutant is written as the
# generic gates of the first bit-level stage and stops there, before any mapping.
synthesize -dump blast=$::env(PROOF_NETLIST) -stop_after blast
