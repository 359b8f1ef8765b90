# Protocol models and reference model tests
MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off --deadlock-detection stuttering
MODEL_CFLAGS := -O2 -mcx16

# design rules, each must fail when false
LINK_RULES := HOLD_TIMED_OUT_ENTRIES TIME_OUT_READS SYNC_THROUGH_TX_QUEUE KEEP_SEQUENCE_OVER_RESET \
              CREDITS_IN_FLIT_ORDER RECEIVER_DISCARDS_AFTER_FLUSH
PIPELINE_RULES := FENCE_WAITS_FOR_COMMITS READ_FIRST_AT_DRAIN RECORDS_PASS_WAITING_READS

# The deadlock without RECORDS_PASS_WAITING_READS is only reached when no link goes down.
ALSO_CLEARED_RECORDS_PASS_WAITING_READS := LINK_DOWN_EVENTS

.PHONY: model model-counterexamples model-python

model: $(MODEL_DIR)/link.pass $(MODEL_DIR)/pipeline.pass

model-counterexamples: $(foreach rule,$(LINK_RULES),$(MODEL_DIR)/link-$(rule).fail) \
                       $(foreach rule,$(PIPELINE_RULES),$(MODEL_DIR)/pipeline-$(rule).fail)

model-python:
	$(PYTHON) -m pytest tests/model -q

$(MODEL_DIR):
	mkdir -p $@

$(MODEL_DIR)/%.pass: murphi/%.m | $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $<
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || { tail -40 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	tail -3 $(MODEL_DIR)/$*.log | tee $@

# counterexample variants, a missing constant fails
define model_counterexample
$(MODEL_DIR)/$(1)-$(2).fail: murphi/$(1).m | $(MODEL_DIR)
	sed $(foreach rule,$(2) $(ALSO_CLEARED_$(2)),-e 's/^  $(rule): true;/  $(rule): false;/') $$< > $(MODEL_DIR)/$(1)-$(2).m
	test $$$$(diff $$< $(MODEL_DIR)/$(1)-$(2).m | grep -c '^>') -eq $(words $(2) $(ALSO_CLEARED_$(2)))
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1)-$(2).c $(MODEL_DIR)/$(1)-$(2).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1)-$(2) $(MODEL_DIR)/$(1)-$(2).c -lpthread
	! timeout $(MODEL_SECONDS) $(MODEL_DIR)/$(1)-$(2) > $(MODEL_DIR)/$(1)-$(2).log 2>&1
	grep -q "error trace for the error" $(MODEL_DIR)/$(1)-$(2).log
	grep -m1 -A2 "error trace for the error" $(MODEL_DIR)/$(1)-$(2).log | tail -1 | tee $$@
endef

$(foreach rule,$(LINK_RULES),$(eval $(call model_counterexample,link,$(rule))))
$(foreach rule,$(PIPELINE_RULES),$(eval $(call model_counterexample,pipeline,$(rule))))
