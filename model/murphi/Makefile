RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300
BUILD ?= ../../build/murphi

RUMURFLAGS = --threads $(THREADS)
CFLAGS = -O2 -mcx16

MODELS = handshake file_pipeline
BAD_INPUTS = handshake_no_parity handshake_short_guard handshake_ack_in_reset handshake_wait_on_busy \
  file_pipeline_short_spacing

.PHONY: all models bad-inputs clean $(MODELS) $(BAD_INPUTS)

all: models bad-inputs

models: $(MODELS)

bad-inputs: $(BAD_INPUTS)

$(BUILD):
	mkdir -p $@

# VERIFIERS
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/handshake.m $(BUILD)/file_pipeline.m: $(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# MODELS
# A model passes only when its verifier exits 0 within the time limit and reports no error.
$(MODELS): %: $(BUILD)/%
	timeout $(LIMIT) $< > $(BUILD)/$@.log
	grep -q "No error found" $(BUILD)/$@.log
	grep -E "cover|states,|No error" $(BUILD)/$@.log

# BAD INPUTS
# Each copy breaks one rule of a model on purpose, and its verifier must stop on the named check.
$(BUILD)/handshake_no_parity.m: $(BUILD)/handshake.m
	sed 's/if done_sync & parity_read = parity then/if done_sync then/' $< > $@
	grep -q "if done_sync then" $@

$(BUILD)/handshake_short_guard.m: $(BUILD)/handshake.m
	sed 's/TAKE_GUARD: 3; /TAKE_GUARD: 2; /' $< > $@
	grep -q "TAKE_GUARD: 2; " $@

$(BUILD)/handshake_ack_in_reset.m: $(BUILD)/handshake.m
	sed 's/return ack_flop & !cfg_rst;/return ack_flop;/' $< > $@
	grep -q "return ack_flop;" $@

$(BUILD)/handshake_wait_on_busy.m: $(BUILD)/handshake.m
	sed 's/if !busy_sync & !seen_ack_flop & !seen_ack_copy then/if !busy_sync then/' $< > $@
	grep -q "if !busy_sync then" $@

$(BUILD)/file_pipeline_short_spacing.m: file_pipeline.m | $(BUILD)
	sed 's/file\[next_entry\]\.age >= 5/file[next_entry].age >= 4/' $< > $@
	grep -q "file\[next_entry\]\.age >= 4" $@

handshake_no_parity: EXPECTED = stale ack\|core took a completed request
handshake_short_guard: EXPECTED = read data changes while the cfg side captures it
handshake_ack_in_reset: EXPECTED = cfg_ack low in cfg reset
handshake_wait_on_busy: EXPECTED = request edge before the end of cycle A + 3
file_pipeline_short_spacing: EXPECTED = add reads a stale vector

$(BAD_INPUTS): %: $(BUILD)/%
	! timeout $(LIMIT) $< > $(BUILD)/$@.log
	grep -q "$(EXPECTED)" $(BUILD)/$@.log
	grep -E "failed|states," $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
