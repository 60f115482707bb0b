MODEL_WORK ?= build/model
RUMUR ?= rumur
MODEL_THREADS ?= 4
MODEL_CC ?= gcc
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODEL_TIME_LIMIT ?= 300

# configurations of the message model; the whole model does not finish in the time limit
link_retry_SETTINGS := CLASSES=1 DATA_FROM_BOTH=false FAULTS=1 RESETS=0 MODE_WRITES=0 EXCHANGE_TIMEOUT=false
link_header_SETTINGS := CLASSES=1 POOL_0=1 MAX_POOL=1 COUNT_MOD=2 DATA_FROM_BOTH=false SIDE1_FLITS=1 \
  FAULTS=1 RESETS=0 MODE_WRITES=0 EXCHANGE_TIMEOUT=false
link_credits_SETTINGS := POOL_0=1 MAX_POOL=1 COUNT_MOD=2 WINDOW=1 SEQ_MOD=2 CHANNEL_HALVES=2 \
  DATA_FROM_BOTH=false WITHHOLD_EVERY_CLASS=false FAULTS=1 RESETS=0 MODE_WRITES=0 EXCHANGE_TIMEOUT=false
link_resets_SETTINGS := CLASSES=1 POOL_0=1 MAX_POOL=1 COUNT_MOD=2 WINDOW=1 SEQ_MOD=2 CHANNEL_HALVES=2 \
  DATA_FROM_BOTH=false FAULTS=1 MODE_WRITES=0
link_modes_SETTINGS := CLASSES=1 POOL_0=1 MAX_POOL=1 COUNT_MOD=2 WINDOW=1 SEQ_MOD=2 CHANNEL_HALVES=2 \
  DATA_FROM_BOTH=false FAULTS=0 RESETS=0
link_mode_reset_SETTINGS := CLASSES=1 POOL_0=1 MAX_POOL=1 COUNT_MOD=2 WINDOW=1 SEQ_MOD=2 CHANNEL_HALVES=2 \
  DATA_FROM_BOTH=false FAULTS=0 MODE_WRITES=1
rx_pipeline_SETTINGS :=

MODEL_RUNS := link_retry link_header link_credits link_resets link_modes link_mode_reset rx_pipeline

# rules of the specification as first planned, each of which must give a counterexample
fresh_h1_SETTINGS := $(link_header_SETTINGS) FRESH_H1=false
exchange_numbers_SETTINGS := $(link_resets_SETTINGS) EXCHANGE_NUMBERS=false
retrain_after_reset_SETTINGS := $(link_mode_reset_SETTINGS) RETRAIN_AFTER_RESET=false
drained_handshake_SETTINGS := $(link_modes_SETTINGS) DRAINED_HANDSHAKE=false
keepalive_idle_SETTINGS := $(link_credits_SETTINGS) KEEPALIVE_IDLE=false
complete_bit_SETTINGS := $(link_resets_SETTINGS) COMPLETE_BIT=false
raw_filter_SETTINGS := $(link_modes_SETTINGS) RAW_FILTER=false
raw_answers_SETTINGS := $(link_modes_SETTINGS) RAW_ANSWERS_BEFORE_DATA=false
count_from_active_SETTINGS := $(link_resets_SETTINGS) COUNT_FROM_ACTIVE=false
own_received_SETTINGS := $(link_resets_SETTINGS) OWN_RECEIVED=false
reset_follows_SETTINGS := $(link_mode_reset_SETTINGS) RESET_FOLLOWS=false
requested_until_applied_SETTINGS := $(link_modes_SETTINGS) REQUESTED_UNTIL_APPLIED=false
lower_mode_wins_SETTINGS := $(link_modes_SETTINGS) LOWER_MODE_WINS=false
stall_anytime_SETTINGS := $(link_resets_SETTINGS) STALL_ANYTIME=true
halves_in_order_SETTINGS := HALVES_IN_ORDER=false
resume_point_SETTINGS := RESUME_POINT=false
last_half_wait_SETTINGS := LAST_HALF_WAIT=false

MODEL_COUNTEREXAMPLES := fresh_h1 exchange_numbers retrain_after_reset drained_handshake keepalive_idle \
  complete_bit raw_filter raw_answers count_from_active own_received reset_follows requested_until_applied \
  lower_mode_wins stall_anytime \
  halves_in_order resume_point last_half_wait

model_source = $(if $(filter rx_pipeline halves_in_order resume_point last_half_wait,$(1)),model/murphi/rx_pipeline.m,model/murphi/link_messages.m)
model_sed = $(foreach setting,$(1),-e 's/^  $(word 1,$(subst =, ,$(setting))): .*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/')

.PHONY: model model-counterexamples

model: $(addprefix $(MODEL_WORK)/,$(addsuffix .pass,$(MODEL_RUNS)))

model-counterexamples: $(addprefix $(MODEL_WORK)/,$(addsuffix .fail,$(MODEL_COUNTEREXAMPLES)))

# a constant that the model does not declare leaves the copy unchanged, so it is caught here
$(MODEL_WORK)/%.m: model/murphi/link_messages.m model/murphi/rx_pipeline.m model/model.mk
	mkdir -p $(@D)
	sed -e '' $(call model_sed,$($*_SETTINGS)) $(call model_source,$*) > $@
	for setting in $($*_SETTINGS); do \
	  grep -q "^  $${setting%%=*}: $${setting#*=};" $@ || { echo "setting $$setting not applied"; exit 1; }; \
	done

$(MODEL_WORK)/%.c: $(MODEL_WORK)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --value-type int16_t --output $@ $<

$(MODEL_WORK)/%.bin: $(MODEL_WORK)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a run passes only when it ends within the limit and reports no error
$(MODEL_WORK)/%.pass: $(MODEL_WORK)/%.bin
	start=$$(date +%s); \
	status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_WORK)/$*.log 2>&1 || status=$$?; \
	echo "run time $$(( $$(date +%s) - start )) s, exit $$status" >> $(MODEL_WORK)/$*.log; \
	tail -n 4 $(MODEL_WORK)/$*.log; \
	test $$status -eq 0 && grep -q "No error found" $(MODEL_WORK)/$*.log
	touch $@

# a counterexample run passes only when the checker reports an error
$(MODEL_WORK)/%.fail: $(MODEL_WORK)/%.bin
	status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_WORK)/$*.log 2>&1 || status=$$?; \
	grep -A 2 "error trace for the error" $(MODEL_WORK)/$*.log | tail -n 1; \
	test $$status -ne 124 && grep -q "error(s) found" $(MODEL_WORK)/$*.log
	touch $@

.PRECIOUS: $(MODEL_WORK)/%.m $(MODEL_WORK)/%.c $(MODEL_WORK)/%.bin
