# -----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the deskewer
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
SIGNOFF := signoff

.PHONY: all test bench mutants model xcheck ci signoff clean

all: test

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/dsk_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/dsk_plane.toml --only lock,design,bench --out $(BUILD)/signoff/bench_plane

mutants:
	$(SIGNOFF) run signoff/dsk_top.toml --only mutants --out $(BUILD)/signoff/mutants_top

test: bench

model:
	$(MAKE) -C protocol all

xcheck:
	scripts/xcheck.sh

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

-include flow/flow.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: test

clean:
	rm -rf $(BUILD)/signoff
