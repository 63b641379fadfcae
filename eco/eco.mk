# -----------------------------------------------------------------------------
# eco.mk
# Repeated frame tag change, applied to a copy of the sources
# -----------------------------------------------------------------------------

BUILD    ?= build
SIGNOFF  ?= signoff
ECO_JOBS ?= 4

ECO_BUILD   := $(BUILD)/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_TREES   := rtl tb model doc designs
ECO_PATCHES := eco/repeat_tag_spec.patch eco/repeat_tag_rtl.patch eco/repeat_tag_bench.patch

.PHONY: eco-src eco-bench eco-coverage eco-mutants eco-work eco-patch

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# Design files name their sources from the project's root, so the copy's own
# design files are pointed at the copy once the patches are in. The copy is
# made beside the old one and replaces it only if it differs, so that a run
# that reads the copy is not disturbed by a make that finds it unchanged.
eco-src:
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_TREES) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  if ! patch -d $(ECO_SRC).new -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch; then \
	    echo "ECO FAIL $$patch does not apply to the checkout"; exit 1; \
	  fi; \
	done
	sed -i 's#"\(rtl\|tb\|model\|doc\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC).new/designs/*.json
	@if diff -r -q $(ECO_SRC).new $(ECO_SRC) >/dev/null 2>&1; then \
	  rm -rf $(ECO_SRC).new; echo "patched copy unchanged"; \
	else \
	  rm -rf $(ECO_SRC); mv $(ECO_SRC).new $(ECO_SRC); echo "patched copy written"; \
	fi

# -----------------------------------------------------------------------------
# Function checks on the patched copy
# -----------------------------------------------------------------------------

eco-bench: eco-src
	$(SIGNOFF) run signoff/dsk_top_eco.toml --only lock,design,bench -j $(ECO_JOBS) --out $(ECO_BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/dsk_plane_eco.toml --only lock,design,bench -j $(ECO_JOBS) --out $(ECO_BUILD)/signoff/bench_plane

eco-coverage: eco-src
	$(SIGNOFF) run signoff/dsk_top_eco.toml --only coverage -j $(ECO_JOBS) --out $(ECO_BUILD)/signoff/coverage_top

# The usual draw over the whole design, then draws that keep the unchanged
# modules as written, at the partition for the check and at the top for the
# status bits
eco-mutants: eco-src
	$(SIGNOFF) run signoff/dsk_top_eco.toml --only mutants -j $(ECO_JOBS) --out $(ECO_BUILD)/signoff/mutants_top
	$(SIGNOFF) run eco/dsk_plane_eco_repeat.toml --only mutants -j $(ECO_JOBS) --out $(ECO_BUILD)/signoff/mutants_plane_repeat
	$(SIGNOFF) run eco/dsk_top_eco_repeat.toml --only mutants -j $(ECO_JOBS) --out $(ECO_BUILD)/signoff/mutants_top_repeat

# -----------------------------------------------------------------------------
# Patch upkeep
# -----------------------------------------------------------------------------

# a/ is the checkout and b/ the checkout with the patches, to be edited by hand.
# Hunks that do not apply are left in b/ as .rej files to be merged.
eco-work:
	rm -rf $(ECO_BUILD)/a $(ECO_BUILD)/b
	mkdir -p $(ECO_BUILD)/a
	cp -r $(ECO_TREES) $(ECO_BUILD)/a/
	cp -r $(ECO_BUILD)/a $(ECO_BUILD)/b
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_BUILD)/b -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch; \
	done; \
	if find $(ECO_BUILD)/b -name '*.rej' | grep .; then echo "ECO FAIL merge the rejected hunks above"; exit 1; fi

# Each patch keeps its banner and is written again from the difference of a/ and b/
eco-patch:
	@for pair in spec:doc rtl:"rtl designs" bench:"model tb"; do \
	  patch=eco/repeat_tag_$${pair%%:*}.patch; \
	  sed -n '/^diff --git/q;p' $$patch > $$patch.new; \
	  ( cd $(ECO_BUILD) && for tree in $${pair#*:}; do \
	      git diff --no-index --no-prefix a/$$tree b/$$tree; test $$? -le 1 || exit 1; \
	    done ) >> $$patch.new || exit 1; \
	  mv $$patch.new $$patch; \
	done
