# ------------------------------------------------------------------------------
# flow.mk
# Physical design targets for the partition and the top
# ------------------------------------------------------------------------------

FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   := $(PROJECT_ROOT)/build/flow
FLOW_THREADS ?= 8

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(FLOW_THREADS)

PLANE_WORK    = $(FLOW_BUILD)/dsk_plane
PLANE_RESULTS = $(PLANE_WORK)/results/ihp-sg13g2/dsk_plane/base
PLANE_REPAIR  = $(PLANE_WORK)/results/ihp-sg13g2/dsk_plane/repair
PLANE_FINAL   = $(PLANE_REPAIR)/6_final.odb
PLANE_REPORTS = $(PLANE_WORK)/reports/ihp-sg13g2/dsk_plane/base
PLANE_ORFS    = $(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_DIR)/dsk_plane/config.mk WORK_HOME=$(PLANE_WORK)

CI_WORK        = $(FLOW_BUILD)/ci
CI_RESULTS     = $(CI_WORK)/results/ihp-sg13g2/dsk_plane/base
CI_ORFS        = $(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_DIR)/dsk_plane/config.mk WORK_HOME=$(CI_WORK)
CI_VIEWS       = $(CI_WORK)/views
CI_TOP_WORK    = $(FLOW_BUILD)/ci-top
CI_TOP_RESULTS = $(CI_TOP_WORK)/results/ihp-sg13g2/dsk_top/base

TOP_WORK    = $(FLOW_BUILD)/dsk_top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/dsk_top/base
TOP_REPAIR  = $(TOP_WORK)/results/ihp-sg13g2/dsk_top/repair
TOP_FINAL   = $(TOP_REPAIR)/6_final.odb
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/dsk_top/base
TOP_ORFS    = $(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_DIR)/dsk_top/config.mk WORK_HOME=$(TOP_WORK) \
              PLANE_VIEWS=$(PLANE_VIEWS)

# Abstract of the placed partition, one corner in each session
PLANE_VIEWS = $(FLOW_BUILD)/dsk_plane/views

# A stage is redone when the content of its inputs changes, not their dates,
# because a new checkout dates every file anew while build/ may be kept. Each
# result keeps the hash of its inputs beside it. Scripts whose hash still
# matches are dated back, so that ORFS's own date rules leave the stage alone;
# otherwise the result is removed, and ORFS rebuilds it and every later stage.
# Databases made by earlier stages, given third, are hashed but never dated
# back, and the stage's own rule names only its scripts, so a database written
# again with the same content leaves the stage alone.
define redo_if_changed_db
	@stamp=$(1).inputs; \
	for database in $(3); do \
	  test -f $$database || { echo "missing input database $$database"; exit 1; }; \
	done; \
	sum=$$( { cat $(2);$(if $(3), sha1sum $(3) | cut -c1-40;) } | sha1sum | cut -c1-40); \
	if [ -e $(1) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$sum" ]; then \
	  touch -d @1 $(2); \
	elif [ -e $(1) ]; then \
	  echo "inputs of $(notdir $(1)) changed, it is rebuilt"; rm -f $(1); \
	fi; \
	mkdir -p $(dir $(1)); echo $$sum > $$stamp
endef

redo_if_changed = $(call redo_if_changed_db,$(1),$(2),)

json_files = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/$(1).json"))["files"]))'))

PLANE_SYNTH_INPUTS = $(call json_files,dsk_plane) $(PROJECT_ROOT)/designs/dsk_plane.json \
                     $(FLOW_DIR)/dsk_plane/config.mk $(FLOW_DIR)/dsk_plane/setup.tcl $(FLOW_DIR)/tcl/scan.tcl \
                     $(FLOW_DIR)/tcl/common.tcl $(PROJECT_ROOT)/constraints/dsk_plane_func.sdc
PLANE_FLOORPLAN_INPUTS = $(FLOW_DIR)/dsk_plane/floorplan.tcl $(FLOW_DIR)/dsk_plane/rows.tcl \
                         $(FLOW_DIR)/dsk_plane/pdn.tcl $(FLOW_DIR)/tcl/tracks.tcl $(FLOW_DIR)/tcl/routing_layers.tcl \
                         $(FLOW_DIR)/tcl/wire_rc.tcl
PLANE_PLACE_INPUTS = $(FLOW_DIR)/dsk_plane/chains.tcl
PLANE_DETAIL_INPUTS = $(FLOW_DIR)/tcl/repair_placed.tcl
PLANE_CTS_INPUTS = $(FLOW_DIR)/dsk_plane/cts.tcl $(FLOW_DIR)/dsk_plane/corridor.tcl \
                   $(FLOW_DIR)/dsk_plane/pre_cts.tcl $(FLOW_DIR)/dsk_plane/sram_clocks.tcl
PLANE_GRT_INPUTS = $(FLOW_DIR)/dsk_plane/grt.tcl $(FLOW_DIR)/tcl/antenna_cells.tcl
REPAIR_INPUTS    = $(FLOW_DIR)/tcl/repair_routed.tcl
VIEW_INPUTS      = $(FLOW_DIR)/tcl/write_views.tcl
TOP_CLOCK_INPUTS = $(FLOW_DIR)/tcl/clock_slew.tcl $(FLOW_DIR)/tcl/eco_logic.tcl

TOP_SYNTH_INPUTS = $(call json_files,dsk_top) $(PROJECT_ROOT)/designs/dsk_top.json \
                   $(FLOW_DIR)/dsk_top/config.mk $(FLOW_DIR)/dsk_top/setup.tcl $(FLOW_DIR)/dsk_top/synth_keep.tcl \
                   $(FLOW_DIR)/tcl/scan.tcl $(FLOW_DIR)/tcl/common.tcl $(PROJECT_ROOT)/constraints/dsk_top_func.sdc \
                   $(addprefix $(PLANE_VIEWS)/,dsk_plane.lef dsk_plane_slow.lib dsk_plane_fast.lib dsk_plane_typ.lib)
TOP_FLOORPLAN_INPUTS = $(FLOW_DIR)/dsk_top/floorplan.tcl $(FLOW_DIR)/dsk_top/rows.tcl \
                       $(FLOW_DIR)/dsk_top/pdn.tcl $(FLOW_DIR)/tcl/tracks.tcl $(FLOW_DIR)/tcl/routing_layers.tcl \
                       $(FLOW_DIR)/tcl/wire_rc.tcl
TOP_PLACE_INPUTS = $(FLOW_DIR)/dsk_top/chains.tcl
TOP_DETAIL_INPUTS = $(FLOW_DIR)/tcl/repair_placed.tcl
TOP_CTS_INPUTS = $(FLOW_DIR)/dsk_top/cts.tcl
TOP_GRT_INPUTS = $(FLOW_DIR)/dsk_top/grt.tcl $(FLOW_DIR)/tcl/antenna_cells.tcl

.PHONY: synth-plane place-plane grt-plane route-plane repair-plane plane-views ci-flow ci-early place-top route-top repair-top pictures-final fpcheck fpcheck-final fpcheck-bad fpcheck-channels-bad antenna-check antenna-check-bad early pictures

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

synth-plane:
	$(call redo_if_changed,$(PLANE_RESULTS)/1_2_yosys.v,$(PLANE_SYNTH_INPUTS))
	$(PLANE_ORFS) synth
	$(PLANE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/report_synth.tcl RUN_LOG_NAME_STEM=1_3_area

place-plane: synth-plane
	$(call redo_if_changed,$(PLANE_RESULTS)/2_1_floorplan.odb,$(PLANE_FLOORPLAN_INPUTS))
	$(call redo_if_changed,$(PLANE_RESULTS)/3_3_place_gp.odb,$(PLANE_PLACE_INPUTS))
	$(call redo_if_changed,$(PLANE_RESULTS)/3_5_place_dp.odb,$(PLANE_DETAIL_INPUTS))
	$(PLANE_ORFS) place
	$(PLANE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/report_placed.tcl RUN_LOG_NAME_STEM=3_6_placed_timing

# Clock tree and global route only, where a floorplan or repair is judged
grt-plane: place-plane
	$(call redo_if_changed,$(PLANE_RESULTS)/4_1_cts.odb,$(PLANE_CTS_INPUTS))
	$(call redo_if_changed,$(PLANE_RESULTS)/5_1_grt.odb,$(PLANE_GRT_INPUTS))
	$(PLANE_ORFS) grt

route-plane: grt-plane
	$(PLANE_ORFS) finish

# Repair on the routed partition's extracted parasitics, written as a flow
# variant of its own with its final database, report and GDS
repair-plane: route-plane
	$(call redo_if_changed,$(PLANE_FINAL),$(REPAIR_INPUTS))
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(PLANE_FINAL)

$(PLANE_FINAL): $(PLANE_RESULTS)/6_final.odb $(REPAIR_INPUTS)
	mkdir -p $(PLANE_REPAIR)
	cp $(PLANE_RESULTS)/6_final.sdc $(PLANE_REPAIR)/6_1_fill.sdc
	$(PLANE_ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=$(FLOW_DIR)/tcl/repair_routed.tcl RUN_LOG_NAME_STEM=7_1_repair \
	  REPAIR_SOURCE=$(PLANE_RESULTS)/6_final.odb REPAIR_RESULT=$(PLANE_REPAIR)/6_1_fill.odb
	$(PLANE_ORFS) FLOW_VARIANT=repair do-6_report do-gds

# The views follow the repaired partition, one corner in each session
plane-views: repair-plane
	$(call redo_if_changed,$(PLANE_VIEWS)/dsk_plane.lef,$(VIEW_INPUTS))
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(PLANE_VIEWS)/dsk_plane.lef

$(PLANE_VIEWS)/dsk_plane.lef: $(PLANE_FINAL) $(VIEW_INPUTS)
	mkdir -p $(PLANE_VIEWS)
	for corner in slow fast typ; do \
	  $(PLANE_ORFS) FLOW_VARIANT=repair run CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(PLANE_VIEWS) \
	    RUN_SCRIPT=$(FLOW_DIR)/tcl/write_views.tcl RUN_LOG_NAME_STEM=6_8_views_$$corner || exit 1; \
	done

# Partition through global placement, failing on the checks that CI holds
ci-flow:
	rm -rf $(CI_WORK) $(CI_TOP_WORK)
	$(CI_ORFS) 3_3_place_gp
	$(CI_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/ci_checks.tcl RUN_LOG_NAME_STEM=3_3_ci_checks
	$(PROJECT_ROOT)/scripts/fpcheck plane $(CI_RESULTS)/3_3_place_gp.odb

# Early sign-off of both levels as CI builds them: the partition as placed
# globally, and the top as synthesized against views of that placement
ci-early: ci-flow
	mkdir -p $(CI_VIEWS)
	for corner in slow fast typ; do \
	  $(CI_ORFS) run CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SOURCE=3_3_place_gp VIEW_DIR=$(CI_VIEWS) \
	    RUN_SCRIPT=$(FLOW_DIR)/tcl/write_views.tcl RUN_LOG_NAME_STEM=3_7_views_$$corner || exit 1; \
	done
	$(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_DIR)/dsk_top/config.mk WORK_HOME=$(CI_TOP_WORK) PLANE_VIEWS=$(CI_VIEWS) synth
	cd $(PROJECT_ROOT) && signoff run signoff/dsk_plane.toml --early $(CI_RESULTS)/3_3_place_gp.odb
	cd $(PROJECT_ROOT) && signoff run signoff/dsk_top.toml --early $(CI_TOP_RESULTS)/1_2_yosys.v -D plane_views=$(CI_VIEWS)

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

place-top: plane-views
	$(call redo_if_changed,$(TOP_RESULTS)/1_2_yosys.v,$(TOP_SYNTH_INPUTS))
	$(call redo_if_changed,$(TOP_RESULTS)/2_1_floorplan.odb,$(TOP_FLOORPLAN_INPUTS))
	$(call redo_if_changed,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_PLACE_INPUTS))
	$(call redo_if_changed,$(TOP_RESULTS)/3_5_place_dp.odb,$(TOP_DETAIL_INPUTS))
	$(TOP_ORFS) place
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/report_placed.tcl RUN_LOG_NAME_STEM=3_6_placed_timing

route-top: place-top
	$(call redo_if_changed,$(TOP_RESULTS)/4_1_cts.odb,$(TOP_CTS_INPUTS))
	$(call redo_if_changed,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_GRT_INPUTS))
	$(TOP_ORFS) finish

# Repair on the routed top's extracted parasitics, written as a flow variant
# of its own with its final database, report and GDS
repair-top: route-top
	$(call redo_if_changed,$(TOP_FINAL),$(REPAIR_INPUTS) $(TOP_CLOCK_INPUTS))
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk $(TOP_FINAL)

# The repair judges the slow and fast corners, and sign-off holds each
# register clock pin to its slew limit at the typical corner, so a stage of
# its own buffers any register clock pin that is slow there
$(TOP_FINAL): $(TOP_RESULTS)/6_final.odb $(REPAIR_INPUTS) $(TOP_CLOCK_INPUTS)
	mkdir -p $(TOP_REPAIR)
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_REPAIR)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=$(FLOW_DIR)/tcl/repair_routed.tcl RUN_LOG_NAME_STEM=7_1_repair \
	  REPAIR_SOURCE=$(TOP_RESULTS)/6_final.odb REPAIR_RESULT=$(TOP_REPAIR)/7_1_repair.odb
	$(TOP_ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=$(FLOW_DIR)/tcl/clock_slew.tcl RUN_LOG_NAME_STEM=7_2_clock_slew \
	  CORNERS=typ CLOCK_SOURCE=$(TOP_REPAIR)/7_1_repair.odb CLOCK_RESULT=$(TOP_REPAIR)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=repair do-6_report do-gds

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

fpcheck:
	$(PROJECT_ROOT)/scripts/fpcheck plane $(PLANE_RESULTS)/3_place.odb
	$(PROJECT_ROOT)/scripts/fpcheck top $(TOP_RESULTS)/3_place.odb

# The same checks on both final databases
fpcheck-final:
	$(PROJECT_ROOT)/scripts/fpcheck plane $(PLANE_FINAL)
	$(PROJECT_ROOT)/scripts/fpcheck top $(TOP_FINAL)

# The bad case holds one north pin outside its window, and must be refused
# for exactly that pin
fpcheck-bad:
	@mkdir -p $(FLOW_BUILD)
	@if $(PROJECT_ROOT)/scripts/fpcheck plane $(PROJECT_ROOT)/tests/cases/fpcheck_pin_outside_window.def pins \
	    > $(FLOW_BUILD)/fpcheck_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/fpcheck_bad.log; echo "fpcheck accepted a pin outside its window"; exit 1; \
	fi
	@grep "FPCHECK FAIL lkp_hit .* outside the lookup window" $(FLOW_BUILD)/fpcheck_bad.log

# The bad case moves u_plane2 20 um east, and must be refused for exactly the
# channel that grows to 60 um. It reads the partition's abstract from the CI
# views, which ci-early writes.
fpcheck-channels-bad:
	@mkdir -p $(FLOW_BUILD)
	@if FPCHECK_VIEWS=$(CI_VIEWS) $(PROJECT_ROOT)/scripts/fpcheck top $(PROJECT_ROOT)/tests/cases/fpcheck_channel_too_wide.def channels \
	    > $(FLOW_BUILD)/fpcheck_channels_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/fpcheck_channels_bad.log; echo "fpcheck accepted a channel wider than 40 um"; exit 1; \
	fi
	@grep "FPCHECK FAIL channel u_plane1 to u_plane2 is .* more than 40" $(FLOW_BUILD)/fpcheck_channels_bad.log

# Cumulative antenna ratios of both repaired GDS files, a diode counted only
# from the metal that joins it, with the SRAMs' and the partitions' own metal
# and gates. Both levels run even when the first fails.
ANTENNA_THREADS ?= 4

antenna-check:
	@rc=0; \
	$(PROJECT_ROOT)/scripts/antenna_check --threads $(ANTENNA_THREADS) $(PLANE_REPAIR)/6_final.gds dsk_plane $(FLOW_BUILD)/antenna/dsk_plane || rc=1; \
	$(PROJECT_ROOT)/scripts/antenna_check --threads $(ANTENNA_THREADS) $(TOP_REPAIR)/6_final.gds dsk_top $(FLOW_BUILD)/antenna/dsk_top || rc=1; \
	exit $$rc

# The bad case holds a gate with a long Metal1 wire and no diode, and a gate
# with a long Metal2 wire whose diode only Metal3 joins. The check must refuse
# both, and the kit's deck as it is only the first.
ANTENNA_BAD = $(FLOW_BUILD)/antenna-bad

antenna-check-bad:
	@rm -rf $(ANTENNA_BAD) && mkdir -p $(ANTENNA_BAD)
	$(PYTHON_EXE) $(PROJECT_ROOT)/tests/cases/antenna_bad.py $(ANTENNA_BAD)/antenna_bad.gds
	@if $(PROJECT_ROOT)/scripts/antenna_check $(ANTENNA_BAD)/antenna_bad.gds antenna_bad $(ANTENNA_BAD)/strict > $(ANTENNA_BAD)/strict.log; then \
	  cat $(ANTENNA_BAD)/strict.log; echo "antenna_check accepted a gate whose diode only Metal3 joins"; exit 1; \
	fi
	@grep -q "^ANTENNA_CHECK FAIL Ant.b from Metal1, ratio 246.5, cell no_diode " $(ANTENNA_BAD)/strict.log
	@grep -q "^ANTENNA_CHECK FAIL Ant.b from Metal2, ratio 462.2, cell high_diode " $(ANTENNA_BAD)/strict.log
	@if $(PROJECT_ROOT)/scripts/antenna_check --kit $(ANTENNA_BAD)/antenna_bad.gds antenna_bad $(ANTENNA_BAD)/kit > $(ANTENNA_BAD)/kit.log; then \
	  cat $(ANTENNA_BAD)/kit.log; echo "the kit's deck accepted a gate with no diode"; exit 1; \
	fi
	@grep -q "^ANTENNA_CHECK FAIL Ant.b from Metal1, ratio 246.5, cell no_diode " $(ANTENNA_BAD)/kit.log
	@! grep -q "high_diode" $(ANTENNA_BAD)/kit.log
	@echo "antenna-check-bad: the strict check refused both gates, the kit's deck only the one without a diode"

early:
	cd $(PROJECT_ROOT) && signoff run signoff/dsk_plane.toml --early $(PLANE_RESULTS)/3_place.odb
	cd $(PROJECT_ROOT) && signoff run signoff/dsk_top.toml --early $(TOP_RESULTS)/3_place.odb

# ------------------------------------------------------------------------------
# Pictures of both placed levels for the run records
# ------------------------------------------------------------------------------

PYTHON_EXE ?= python3

pictures:
	$(PLANE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/picture.tcl RUN_LOG_NAME_STEM=picture PICTURE_BOXES=$(PLANE_WORK)/picture.txt
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_png.py $(PLANE_WORK)/picture.txt $(PROJECT_ROOT)/runs/dsk_plane_placed.png
	$(TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/picture.tcl RUN_LOG_NAME_STEM=picture PICTURE_BOXES=$(TOP_WORK)/picture.txt
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_png.py $(TOP_WORK)/picture.txt $(PROJECT_ROOT)/runs/dsk_top_placed.png

pictures-final:
	$(PLANE_ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=$(FLOW_DIR)/tcl/picture.tcl RUN_LOG_NAME_STEM=picture_final PICTURE_SOURCE=6_final PICTURE_BOXES=$(PLANE_WORK)/picture_final.txt
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_png.py $(PLANE_WORK)/picture_final.txt $(PROJECT_ROOT)/runs/dsk_plane_final.png
	$(TOP_ORFS) FLOW_VARIANT=repair run RUN_SCRIPT=$(FLOW_DIR)/tcl/picture.tcl RUN_LOG_NAME_STEM=picture_final PICTURE_SOURCE=6_final PICTURE_BOXES=$(TOP_WORK)/picture_final.txt
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_png.py $(TOP_WORK)/picture_final.txt $(PROJECT_ROOT)/runs/dsk_top_final.png
