# -----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the deskewer
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
SIGNOFF := signoff

.PHONY: all test bench mutants coverage model model-bad xcheck handshake-sim handshake-sim-bad ci clean

all: test

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/dsk_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/dsk_plane.toml --only lock,design,bench --out $(BUILD)/signoff/bench_plane

mutants:
	$(SIGNOFF) run signoff/dsk_top.toml --only mutants --out $(BUILD)/signoff/mutants_top

coverage:
	$(SIGNOFF) run signoff/dsk_top.toml --only coverage --out $(BUILD)/signoff/coverage_top

test: bench mutants

model:
	$(MAKE) -C protocol all

# A message model whose join state ends on every take must be refused. The
# copy runs through the protocol makefile, which keeps a failed run's log as
# dsk_messages.fail.log.
model-bad:
	@rm -rf $(BUILD)/model-bad && mkdir -p $(BUILD)/model-bad
	@cp protocol/dsk_messages.m protocol/Makefile $(BUILD)/model-bad/
	patch -s -p1 --fuzz=0 -d $(BUILD)/model-bad < tests/cases/model_join_flag.patch
	@if $(MAKE) --no-print-directory -C $(BUILD)/model-bad BUILD=$(CURDIR)/$(BUILD)/model-bad/out MODELS=dsk_messages; then \
	  echo "dsk_messages accepted a join state that every take ends"; exit 1; \
	fi
	@grep 'invariant "expected tag never behind a released cell" failed' $(BUILD)/model-bad/out/dsk_messages.fail.log

xcheck:
	scripts/xcheck.sh

handshake-sim:
	scripts/handshake_sim $(BUILD)/handshake

# Registers that reload the held read data in a core reset must be refused
handshake-sim-bad:
	@rm -rf $(BUILD)/handshake-bad && mkdir -p $(BUILD)/handshake-bad/rtl
	@cp rtl/dsk_regs.sv $(BUILD)/handshake-bad/rtl/
	patch -s -p1 --fuzz=0 -d $(BUILD)/handshake-bad < tests/cases/handshake_reload.patch
	@if scripts/handshake_sim $(BUILD)/handshake-bad/sim $(BUILD)/handshake-bad/rtl > $(BUILD)/handshake-bad/run.log; then \
	  cat $(BUILD)/handshake-bad/run.log; echo "handshake_sim accepted registers that reload the held read data"; exit 1; \
	fi
	@grep -E '^HANDSHAKE_SIM [0-9]+ trials, .*, [1-9][0-9]* changed after ack, 0 watchdog FAIL$$' $(BUILD)/handshake-bad/run.log

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

include flow/flow.mk
include flow/handoff.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# ci-early runs the partition through global placement first (ci-flow)
ci: test coverage xcheck handshake-sim handshake-sim-bad
	$(MAKE) ci-early
	scripts/scanshift $(CI_RESULTS)/3_3_place_gp.odb
	$(MAKE) fpcheck-bad
	$(MAKE) fpcheck-channels-bad
	$(MAKE) antenna-check-bad
	$(MAKE) lookup-check-bad LOOKUP_DB=$(CI_RESULTS)/3_3_place_gp.odb
	$(MAKE) ir-sum-check-cases
	$(MAKE) flat-timing-bad

clean:
	rm -rf $(BUILD)/signoff

# -----------------------------------------------------------------------------
# Sign-off of both levels
# -----------------------------------------------------------------------------

.PHONY: signoff signoff-steps signoff-plane signoff-top

SIGNOFF_JOBS  ?= 6
SIGNOFF_FLAGS ?= --record

# A verdict other than SIGNOFF PASS fails the target, the open one too
signoff-plane signoff-top: signoff-%:
	@mkdir -p $(BUILD)/checks
	$(SIGNOFF) run signoff/dsk_$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/checks/signoff_$*.log
	@tail -1 $(BUILD)/checks/signoff_$*.log | grep -q "^SIGNOFF PASS"

SIGNOFF_STEPS = signoff-plane signoff-top scanshift scanshift-top xcheck handshake-sim fpcheck-final \
                lookup-check ir-sum-check flat-timing antenna-check

# Both levels to their repaired GDS, then both sign-off configurations and
# every own check. Every step runs even when one fails, and the target fails
# at the end.
signoff:
	$(MAKE) plane-views
	$(MAKE) repair-top
	@mkdir -p $(BUILD)/checks
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_STEPS)" 2>&1 | tee $(BUILD)/checks/signoff_steps.log; \
	 test $${PIPESTATUS[0]} -eq 0 && echo "make signoff: PASS" || { echo "make signoff: FAIL"; exit 1; }

# The steps, each run even when one before it fails
signoff-steps:
	@failed=""; \
	for step in $(STEPS); do \
	  echo "make signoff: $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

.PHONY: scanshift scanshift-top

SCANSHIFT_TOP_DB   ?= $(TOP_FINAL)
SCANSHIFT_PLANE_DB ?= $(PLANE_FINAL)

scanshift:
	scripts/scanshift $(SCANSHIFT_PLANE_DB)

scanshift-top:
	scripts/scanshift --top $(SCANSHIFT_TOP_DB) $(SCANSHIFT_PLANE_DB)

# -----------------------------------------------------------------------------
# Targets that sign-off does not measure
# -----------------------------------------------------------------------------

.PHONY: lookup-check lookup-check-bad ir-sum-check ir-sum-check-cases flat-timing flat-timing-tiny flat-timing-bad

flat-timing:
	scripts/flat_timing

flat-timing-tiny:
	tests/cases/flat_timing_tiny/build.sh $(BUILD)/flat/tiny
	tests/cases/flat_timing_tiny/check.sh $(BUILD)/flat/tiny

# Five broken copies of the two-level test case must each be refused
flat-timing-bad:
	tests/cases/flat_timing_tiny/build.sh $(BUILD)/flat/tiny
	tests/cases/flat_timing_bad.sh $(BUILD)/flat/tiny $(BUILD)/flat/bad

LOOKUP_DB ?= $(PLANE_RESULTS)/3_place.odb

lookup-check:
	scripts/lookup_check

# A two-cycle lookup and a clock cut to 6.0 ns must both be refused
lookup-check-bad:
	@mkdir -p $(BUILD)/checks
	@for case in lookup_multicycle lookup_short_period; do \
	  if LOOKUP_CHECK_OUT=$(CURDIR)/$(BUILD)/checks/$$case scripts/lookup_check --placed $(LOOKUP_DB) \
	      --sdc tests/cases/$$case.sdc > $(BUILD)/checks/$$case.log 2>&1; then \
	    cat $(BUILD)/checks/$$case.log; echo "lookup_check accepted tests/cases/$$case.sdc"; exit 1; \
	  fi; \
	done
	@grep "LOOKUP_CHECK FAIL the exception 'set_multicycle_path -setup 2" $(BUILD)/checks/lookup_multicycle.log
	@grep "lookup_check: fail: the worst lookup path misses one cycle" $(BUILD)/checks/lookup_short_period.log

ir-sum-check:
	scripts/ir_sum_check

# The written top report with 31.2 mV on VDD must be refused
ir-sum-check-cases:
	@mkdir -p $(BUILD)/checks
	scripts/ir_sum_check --plane tests/cases/ir_sum_plane.json --top tests/cases/ir_sum_top.json
	@if scripts/ir_sum_check --plane tests/cases/ir_sum_plane.json --top tests/cases/ir_sum_top_large_drop.json \
	    > $(BUILD)/checks/ir_sum_bad.log; then \
	  cat $(BUILD)/checks/ir_sum_bad.log; echo "ir_sum_check accepted a drop of 40.92 mV"; exit 1; \
	fi
	@grep "IR_SUM_CHECK FAIL VDD drops 40.92 mV" $(BUILD)/checks/ir_sum_bad.log
