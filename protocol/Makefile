# -----------------------------------------------------------------------------
# Makefile
# Protocol model checks with rumur
# -----------------------------------------------------------------------------

BUILD   ?= $(abspath $(CURDIR)/../build/model)
THREADS ?= 4
LIMIT   ?= 300

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16

MODELS  := dsk_messages dsk_pipeline

SHELL   := /bin/bash

.PHONY: all clean

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection off --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error. A run cut by the time limit or
# ending without the summary line fails as well, and its log is kept as
# NAME.fail.log with the counterexample.
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $(BUILD)/$*.fail.log
	@timeout $(LIMIT) $< 2>&1 | grep -v "states explored in" > $@.run; \
	status=$${PIPESTATUS[0]}; \
	tail -n 6 $@.run; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  mv $@.run $(BUILD)/$*.fail.log; echo "$*: FAIL (exit $$status)"; exit 1; \
	fi; \
	mv $@.run $@; echo "$*: PASS"

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(foreach m,$(MODELS),$(BUILD)/$(m) $(BUILD)/$(m).c $(BUILD)/$(m).log $(BUILD)/$(m).fail.log)
