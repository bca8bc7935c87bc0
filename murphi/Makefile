# ---------------------------------------------------------------------------
# Makefile
# Murphi models of reassembly and the context pipeline
# ---------------------------------------------------------------------------

RUMUR       ?= rumur
MODEL_CC    ?= cc
MODEL_FLAGS := -O2 -mcx16
THREADS     ?= 4
LIMIT       ?= 300

BUILD  := $(abspath $(CURDIR)/../build)/murphi
MODELS := rle_messages context_pipeline context_slots

.PHONY: all model models faults clean
.SECONDARY:

all: models faults

model: all

# ---------------------------------------------------------------------------
# Models
# ---------------------------------------------------------------------------

models: $(MODELS:%=check-%)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(MODEL_CC) $(MODEL_FLAGS) -o $@ $< -lpthread

# A time-out, a crash or a missing summary line fails the same way as a violation.
check-%: $(BUILD)/%
	@cd $(BUILD) && start=$$(date +%s) && \
	  timeout $(LIMIT) ./$* > $*.log 2>&1; rc=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  summary=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $*.log | tail -n 1 | sed 's/^[[:space:]]*//'); \
	  if [ $$rc -eq 0 ] && grep -q 'No error found' $*.log && [ -n "$$summary" ]; then \
	    printf '%-24s PASS   %s (wall %s s)\n' $* "$$summary" $$seconds; \
	  else \
	    printf '%-24s FAIL   exit %s, see %s/%s.log\n' $* $$rc $(BUILD) $*; \
	    grep -v 'states explored in' $*.log | grep -A 2 'error trace for' | tail -n 1; \
	    exit 1; \
	  fi

# ---------------------------------------------------------------------------
# Fault runs
# ---------------------------------------------------------------------------

# Each run switches one fix off and passes only when the model reports the
# expected error. The traces are kept in the build folder as NAME.trace.
# Arguments: name, model, constant, off value, expected message.
define fault
faults: fault-$(1)
.PHONY: fault-$(1)
fault-$(1): $(2).m | $(BUILD)
	@sed 's/^\(  $(3) *:\) [a-z0-9]*;/\1 $(4);/' $(2).m > $(BUILD)/$(1).m
	@grep -q '^  $(3) *: $(4);' $(BUILD)/$(1).m
	@$(RUMUR) --quiet --deadlock-detection stuck --threads 1 --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(MODEL_CC) $(MODEL_FLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
	@cd $(BUILD) && timeout $(LIMIT) ./$(1) > $(1).log 2>&1; rc=$$$$?; \
	  grep -v 'states explored in' $(1).log | sed -n '/error trace for/,/End of the error trace/p' > $(1).trace; \
	  steps=$$$$(grep -c '^Rule' $(1).trace); \
	  if [ $$$$rc -eq 1 ] && grep -q '^[[:space:]]*$(5)$$$$' $(1).trace; then \
	    printf '%-24s FOUND  %s (%s steps)\n' $(1) '$(5)' $$$$steps; \
	  else \
	    printf '%-24s MISSED exit %s, expected "%s"\n' $(1) $$$$rc '$(5)'; \
	    exit 1; \
	  fi
endef

$(eval $(call fault,length_at_end_only,rle_messages,LENGTH_CHECK_EVERY_FRAGMENT,false,free count overflow))
$(eval $(call fault,sequence_reset_by_start,rle_messages,SEQUENCE_KEPT_THROUGH_START,false,delivered packet is not exactly one sent packet))
$(eval $(call fault,first_sequence_checked,rle_messages,FIRST_SEQUENCE_UNCHECKED,false,delivered packet is not exactly one sent packet))
$(eval $(call fault,no_aging,rle_messages,AGING,false,deadlock))
$(eval $(call fault,no_older_forward,context_pipeline,FORWARD_OLDER,false,header phase read a stale context))
$(eval $(call fault,data_from_header,context_pipeline,FORWARD_DATA_IMAGE,false,data phase started from a stale image))
$(eval $(call fault,expiry_outside,context_pipeline,EXPIRY_IN_PIPELINE,false,expiry read a stale context))
$(eval $(call fault,touched_cleared_at_tick,context_pipeline,TOUCHED_CLEARED_PER_VISIT,false,context expired without a full period idle))
$(eval $(call fault,label_after_writeback,context_pipeline,LABEL_LATENCY_MAX,8,label result arrives after the write-back))
$(eval $(call fault,occupancy_four,context_slots,OCCUPANCY_LIMIT,4,invariant "context file occupancy over the limit" failed))

clean:
	rm -rf $(BUILD)
