# -----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of the deskewer
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
BUILD   := build
SIGNOFF := signoff

.PHONY: all test bench mutants coverage model xcheck xcheck-eco ci clean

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

xcheck:
	scripts/xcheck.sh

xcheck-eco: eco-src
	XCHECK_OUT=$(CURDIR)/$(BUILD)/model/xcheck-eco scripts/xcheck.sh $(ECO_SRC)/designs/dsk_top.json

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

include flow/flow.mk
include flow/handoff.mk
include eco/eco.mk
include flow/eco_flow.mk
include flow/spare_flow.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# ci-early runs the partition through global placement first (ci-flow)
ci: test coverage xcheck
	$(MAKE) rev2-bench
	$(MAKE) ci-early
	scripts/scanshift $(CI_RESULTS)/3_3_place_gp.odb
	$(MAKE) fpcheck-bad
	$(MAKE) fpcheck-channels-bad
	$(MAKE) lookup-check-bad LOOKUP_DB=$(CI_RESULTS)/3_3_place_gp.odb
	$(MAKE) ir-sum-check-cases
	$(MAKE) flat-timing-bad
	$(MAKE) spare-check-bad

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

SIGNOFF_FROZEN_STEPS = signoff-plane signoff-top scanshift scanshift-top xcheck fpcheck-final \
                       lookup-check ir-sum-check flat-timing
SIGNOFF_ECO_STEPS    = eco-bench eco-coverage eco-mutants signoff-plane-eco signoff-top-eco eco-plane-scan \
                       scanshift-top-eco xcheck-eco fpcheck-eco lookup-check-eco ir-sum-check-eco flat-timing-eco

# Both levels to their repaired GDS, the ECO on the routed partition and on the
# routed top, then every sign-off configuration and own
# check. The frozen design and the ECO are judged side by side, to keep the
# two top DRC runs of about 2.5 h each from running one after the other.
# Every step runs even when one fails, and the target fails at the end.
signoff:
	$(MAKE) plane-views
	$(MAKE) repair-top
	$(MAKE) eco-plane
	$(MAKE) eco-top
	@mkdir -p $(BUILD)/checks
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_FROZEN_STEPS)" PART=frozen \
	   > $(BUILD)/checks/signoff_frozen.log 2>&1 & frozen=$$!; \
	 $(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_ECO_STEPS)" PART=eco \
	   > $(BUILD)/checks/signoff_eco.log 2>&1 & eco=$$!; \
	 wait $$frozen; frozen_status=$$?; wait $$eco; eco_status=$$?; \
	 grep -h "^make signoff" $(BUILD)/checks/signoff_frozen.log $(BUILD)/checks/signoff_eco.log; \
	 if [ $$frozen_status -ne 0 ] || [ $$eco_status -ne 0 ]; then echo "make signoff: FAIL"; exit 1; fi; \
	 echo "make signoff: PASS"

# The steps of one part, each run even when one before it fails
signoff-steps:
	@failed=""; \
	for step in $(STEPS); do \
	  echo "make signoff: $(PART) $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: $(PART) FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: $(PART) PASS"

# The repeated frame tag change alone: the patched copy, the ECO on the routed
# partition and on the routed top, which are built first, and its checks
.PHONY: signoff-eco signoff-plane-eco signoff-top-eco

signoff-plane-eco signoff-top-eco: signoff-%-eco:
	@mkdir -p $(BUILD)/checks
	$(SIGNOFF) run signoff/dsk_$*_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/checks/signoff_$*_eco.log
	@tail -1 $(BUILD)/checks/signoff_$*_eco.log | grep -q "^SIGNOFF PASS"

signoff-eco:
	$(MAKE) repair-top
	$(MAKE) eco-plane
	$(MAKE) eco-top
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_ECO_STEPS)" PART=eco

# -----------------------------------------------------------------------------
# Release 1.1
# -----------------------------------------------------------------------------

.PHONY: signoff-1.1 signoff-plane-spare signoff-top-spare

signoff-plane-spare signoff-top-spare: signoff-%-spare:
	@mkdir -p $(BUILD)/checks
	$(SIGNOFF) run signoff/dsk_$*_spare.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(BUILD)/checks/signoff_$*_spare.log
	@tail -1 $(BUILD)/checks/signoff_$*_spare.log | grep -q "^SIGNOFF PASS"

# The top's run reads the partition's GDS and needs its whole run first
SIGNOFF_SPARE_STEPS = signoff-plane-spare signoff-top-spare spare-plane-scan spare-top-scan xcheck-eco fpcheck-spare \
                      lookup-check-spare ir-sum-check-spare flat-timing-spare spare-check spare-check-bad

# Release 1.0's databases, the spares on them at both levels, then every
# sign-off configuration and own check of the base with spares
signoff-1.1:
	$(MAKE) plane-views
	$(MAKE) repair-top
	$(MAKE) eco-plane
	$(MAKE) eco-top
	$(MAKE) spare-top
	@mkdir -p $(BUILD)/checks
	@$(MAKE) --no-print-directory signoff-steps STEPS="$(SIGNOFF_SPARE_STEPS)" PART=spare \
	   SPARE_CHECK_SHORT_DB=$(SPARE_PLANE_FINAL) 2>&1 | tee $(BUILD)/checks/signoff_spare.log; \
	 test $${PIPESTATUS[0]} -eq 0 && echo "make signoff-1.1: PASS" || { echo "make signoff-1.1: FAIL"; exit 1; }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

.PHONY: scanshift scanshift-top scanshift-top-eco

SCANSHIFT_TOP_DB   ?= $(TOP_FINAL)
SCANSHIFT_PLANE_DB ?= $(PLANE_FINAL)

scanshift:
	scripts/scanshift $(SCANSHIFT_PLANE_DB)

scanshift-top:
	scripts/scanshift --top $(SCANSHIFT_TOP_DB) $(SCANSHIFT_PLANE_DB)

scanshift-top-eco:
	SCANSHIFT_OUT=$(CURDIR)/$(BUILD)/scanshift-top-eco scripts/scanshift --top $(ECO_TOP_FINAL) $(ECO_PLANE_FINAL)

# -----------------------------------------------------------------------------
# Targets that sign-off does not measure
# -----------------------------------------------------------------------------

.PHONY: lookup-check lookup-check-eco lookup-check-bad ir-sum-check ir-sum-check-eco ir-sum-check-cases flat-timing \
        flat-timing-eco flat-timing-tiny flat-timing-bad fpcheck-eco

flat-timing:
	scripts/flat_timing

flat-timing-eco:
	FLAT_TIMING_OUT=$(BUILD)/flat/eco scripts/flat_timing $(BUILD)/signoff/dsk_top_eco $(BUILD)/signoff/dsk_plane_eco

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

lookup-check-eco:
	LOOKUP_CHECK_OUT=$(CURDIR)/$(BUILD)/checks/lookup-eco scripts/lookup_check --run $(BUILD)/signoff/dsk_plane_eco

# The ECO keeps the signed-off partition's floorplan
fpcheck-eco:
	FPCHECK_START=$(PLANE_RESULTS)/2_1_floorplan.odb scripts/fpcheck plane $(ECO_PLANE_FINAL)
	FPCHECK_VIEWS=$(ECO_PLANE_VIEWS) scripts/fpcheck top $(ECO_TOP_FINAL)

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

ir-sum-check-eco:
	scripts/ir_sum_check --plane $(BUILD)/signoff/dsk_plane_eco/report.json --top $(BUILD)/signoff/dsk_top_eco/report.json \
	  --plane-name dsk_plane_eco --top-name dsk_top_eco

# The written top report with 31.2 mV on VDD must be refused
ir-sum-check-cases:
	@mkdir -p $(BUILD)/checks
	scripts/ir_sum_check --plane tests/cases/ir_sum_plane.json --top tests/cases/ir_sum_top.json
	@if scripts/ir_sum_check --plane tests/cases/ir_sum_plane.json --top tests/cases/ir_sum_top_large_drop.json \
	    > $(BUILD)/checks/ir_sum_bad.log; then \
	  cat $(BUILD)/checks/ir_sum_bad.log; echo "ir_sum_check accepted a drop of 40.92 mV"; exit 1; \
	fi
	@grep "IR_SUM_CHECK FAIL VDD drops 40.92 mV" $(BUILD)/checks/ir_sum_bad.log
