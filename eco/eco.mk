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

.PHONY: eco-src eco-bench eco-coverage eco-mutants eco-work eco-patch \
        rev2-src rev2-bench rev2-coverage rev2-mutants rev2-work rev2-patch

# -----------------------------------------------------------------------------
# Patched copy
# -----------------------------------------------------------------------------

# Design files name their sources from the project's root, so the copy's own
# design files are pointed at the copy once the patches are in. The copy is
# made beside the old one and replaces it only if it differs, so that a run
# that reads the copy is not disturbed by a make that finds it unchanged.
# PATCH_PARTIAL=1 leaves out a patch that is not yet written, while the
# others are worked on.
define patched_copy
	rm -rf $(1).new
	mkdir -p $(1).new
	cp -r $(ECO_TREES) $(1).new/
	@for patch in $(2); do \
	  if [ ! -f $$patch ] && [ -n "$(PATCH_PARTIAL)" ]; then echo "ECO PARTIAL $$patch left out"; continue; fi; \
	  echo "applying $$patch"; \
	  if ! patch -d $(1).new -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch; then \
	    echo "ECO FAIL $$patch does not apply to the checkout"; exit 1; \
	  fi; \
	done
	sed -i 's#"\(rtl\|tb\|model\|doc\)/#"$(1)/\1/#' $(1).new/designs/*.json
	@if diff -r -q $(1).new $(1) >/dev/null 2>&1; then \
	  rm -rf $(1).new; echo "patched copy $(1) unchanged"; \
	else \
	  rm -rf $(1); mv $(1).new $(1); echo "patched copy $(1) written"; \
	fi
endef

eco-src:
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))

# -----------------------------------------------------------------------------
# Revision 2, on top of the repeated frame tag change
# -----------------------------------------------------------------------------

REV2_BUILD   := $(BUILD)/rev2
REV2_SRC     := $(REV2_BUILD)/src
REV2_PATCHES := $(ECO_PATCHES) eco/rev2_spec.patch eco/rev2_rtl.patch eco/rev2_bench.patch


rev2-src:
	$(call patched_copy,$(REV2_SRC),$(REV2_PATCHES))

rev2-bench: rev2-src
	$(SIGNOFF) run signoff/dsk_top_metal.toml --only lock,design,bench -j $(ECO_JOBS) --out $(REV2_BUILD)/signoff/bench_top
	$(SIGNOFF) run signoff/dsk_plane_metal.toml --only lock,design,bench -j $(ECO_JOBS) --out $(REV2_BUILD)/signoff/bench_plane

rev2-coverage: rev2-src
	$(SIGNOFF) run signoff/dsk_top_metal.toml --only coverage -j $(ECO_JOBS) --out $(REV2_BUILD)/signoff/coverage_top

rev2-mutants: rev2-src
	$(SIGNOFF) run signoff/dsk_top_metal.toml --only mutants -j $(ECO_JOBS) --out $(REV2_BUILD)/signoff/mutants_top
	$(SIGNOFF) run eco/dsk_plane_rev2_draw.toml --only mutants -j $(ECO_JOBS) --out $(REV2_BUILD)/signoff/mutants_plane_draw
	$(SIGNOFF) run eco/dsk_top_rev2_draw.toml --only mutants -j $(ECO_JOBS) --out $(REV2_BUILD)/signoff/mutants_top_draw

# a/ holds the checkout with the repeated frame tag change and b/ adds
# revision 2, to be edited by hand
rev2-work:
	rm -rf $(REV2_BUILD)/a $(REV2_BUILD)/b
	mkdir -p $(REV2_BUILD)/a
	cp -r $(ECO_TREES) $(REV2_BUILD)/a/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(REV2_BUILD)/a -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch; \
	done
	cp -r $(REV2_BUILD)/a $(REV2_BUILD)/b
	@for patch in $(filter-out $(ECO_PATCHES),$(REV2_PATCHES)); do \
	  if [ -f $$patch ]; then patch -d $(REV2_BUILD)/b -p1 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch; fi; \
	done; \
	if find $(REV2_BUILD)/b -name '*.rej' | grep .; then echo "ECO FAIL merge the rejected hunks above"; exit 1; fi

# One patch is written again from the difference of a/ and b/: PART=spec, rtl or bench
REV2_TREES_spec  = doc
REV2_TREES_rtl   = rtl designs
REV2_TREES_bench = model tb

rev2-patch:
	@test -n "$(REV2_TREES_$(PART))" || { echo "give PART=spec, rtl or bench"; exit 1; }
	@patch=eco/rev2_$(PART).patch; \
	printf '%s\n' "# -----------------------------------------------------------------------------" \
	  "# rev2_$(PART).patch" "# $(REV2_TITLE_$(PART))" \
	  "# -----------------------------------------------------------------------------" "" > $$patch.new; \
	( cd $(REV2_BUILD) && for tree in $(REV2_TREES_$(PART)); do \
	    git diff --no-index --no-prefix a/$$tree b/$$tree; test $$? -le 1 || exit 1; \
	  done ) >> $$patch.new || exit 1; \
	mv $$patch.new $$patch

REV2_TITLE_spec  = Specification and interface of revision 2
REV2_TITLE_rtl   = RTL of revision 2
REV2_TITLE_bench = Bench and reference model of revision 2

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
