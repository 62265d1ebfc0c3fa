BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off --pack-state off --set-capacity 1000000000
CC := cc
CFLAGS := -O2 -mcx16 -pthread

MODELS := lsq_messages lsq_pipeline

.PHONY: all clean no_eviction no_hold hold_on_eviction one_hold $(MODELS)
.DELETE_ON_ERROR:
.SECONDARY:

all: $(MODELS) no_hold hold_on_eviction one_hold

$(MODELS): %: $(BUILD)/%.result

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# a run passes only when the verifier exits 0 within the limit and prints its summary
$(BUILD)/%.result: $(BUILD)/%.verifier
	@start=$$(date +%s.%N); \
	timeout $(TIME_LIMIT) $(abspath $<) > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s.%N); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(BUILD)/$*.log | tail -n 1); \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
	echo "$* exit $$status states $${states:-none} seconds $$seconds"; \
	if [ $$status -ne 0 ]; then echo "$*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	if ! grep -q 'No error found' $(BUILD)/$*.log || [ -z "$$states" ]; then \
		echo "$*: FAIL, no summary in $(BUILD)/$*.log"; exit 1; fi; \
	echo "$* states $$states seconds $$seconds" > $@

# the message model without the full-set eviction must fail its liveness property
no_eviction: $(BUILD)/no_eviction.result

$(BUILD)/lsq_messages_no_eviction.m: lsq_messages.m | $(BUILD)
	sed 's/^  EVICTION : true;/  EVICTION : false;/' $< > $@
	grep -q '^  EVICTION : false;' $@

$(BUILD)/lsq_messages_%.c: $(BUILD)/lsq_messages_%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/no_eviction.result: $(BUILD)/lsq_messages_no_eviction.verifier
	@timeout $(TIME_LIMIT) $(abspath $<) > $(BUILD)/no_eviction.log 2>&1; status=$$?; \
	echo "lsq_messages without eviction exit $$status"; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "no_eviction: FAIL, the model did not find the deadlock"; exit 1; fi; \
	if ! grep -q 'liveness property "oldest operation is accepted"' $(BUILD)/no_eviction.log; then \
		echo "no_eviction: FAIL, the model failed for another reason"; exit 1; fi; \
	echo "no_eviction: the model fails its liveness property as expected" > $@

# the message model with the allocation before the hold must fail its starvation property
no_hold: $(BUILD)/no_hold.result

$(BUILD)/lsq_messages_no_hold.m: lsq_messages.m | $(BUILD)
	sed 's/^  HOLD : true;/  HOLD : false;/' $< > $@
	grep -q '^  HOLD : false;' $@

$(BUILD)/no_hold.result: $(BUILD)/lsq_messages_no_hold.verifier
	@timeout $(TIME_LIMIT) $(abspath $<) > $(BUILD)/no_hold.log 2>&1; status=$$?; \
	echo "lsq_messages without the hold exit $$status"; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "no_hold: FAIL, the model did not find the starvation"; exit 1; fi; \
	if ! grep -q 'invariant "oldest operation is not starved" failed' $(BUILD)/no_hold.log; then \
		echo "no_hold: FAIL, the model failed for another reason"; exit 1; fi; \
	echo "no_hold: the model fails its starvation property as expected" > $@

# the message model whose hold starts only on a full-set eviction must fail its refusal bound
hold_on_eviction: $(BUILD)/hold_on_eviction.result

$(BUILD)/lsq_messages_hold_on_eviction.m: lsq_messages.m | $(BUILD)
	sed 's/^  HOLD_ON_REFUSAL : true;/  HOLD_ON_REFUSAL : false;/' $< > $@
	grep -q '^  HOLD_ON_REFUSAL : false;' $@

$(BUILD)/hold_on_eviction.result: $(BUILD)/lsq_messages_hold_on_eviction.verifier
	@timeout $(TIME_LIMIT) $(abspath $<) > $(BUILD)/hold_on_eviction.log 2>&1; status=$$?; \
	echo "lsq_messages with the hold only after an eviction exit $$status"; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "hold_on_eviction: FAIL, the model did not find the refusals"; exit 1; fi; \
	if ! grep -q 'invariant "oldest load is not kept out of its set" failed' $(BUILD)/hold_on_eviction.log; then \
		echo "hold_on_eviction: FAIL, the model failed for another reason"; exit 1; fi; \
	echo "hold_on_eviction: the model fails its refusal bound as expected" > $@

# the message model with one hold per array, taken by a start in another set, must fail
one_hold: $(BUILD)/one_hold.result

$(BUILD)/lsq_messages_one_hold.m: lsq_messages.m | $(BUILD)
	sed 's/^  HOLD_PER_SET : true;/  HOLD_PER_SET : false;/' $< > $@
	grep -q '^  HOLD_PER_SET : false;' $@

$(BUILD)/one_hold.result: $(BUILD)/lsq_messages_one_hold.verifier
	@timeout $(TIME_LIMIT) $(abspath $<) > $(BUILD)/one_hold.log 2>&1; status=$$?; \
	echo "lsq_messages with one hold per array exit $$status"; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then echo "one_hold: FAIL, the model did not find the starvation"; exit 1; fi; \
	if ! grep -q -e 'invariant "oldest operation is not starved" failed' \
		-e 'invariant "oldest load is not kept out of its set" failed' $(BUILD)/one_hold.log; then \
		echo "one_hold: FAIL, the model failed for another reason"; exit 1; fi; \
	echo "one_hold: the model fails a starvation bound as expected" > $@

clean:
	rm -rf $(BUILD)
