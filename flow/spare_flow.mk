# ------------------------------------------------------------------------------
# spare_flow.mk
# Spare cell islands on release 1.0 at both levels
# ------------------------------------------------------------------------------

SPARE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SPARE_PLANE_WORK ?= $(FLOW_BUILD)/dsk_plane_spare
SPARE_TOP_WORK   ?= $(FLOW_BUILD)/dsk_top_spare

# Island contents, by cell and count. The flops are the design's own scan
# flop with reset, and the antenna diodes stay unconnected, because a change
# in metal only cannot add one.
SPARE_CELLS ?= sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_mux2_1 1 \
               sg13g2_xnor2_1 1 sg13g2_buf_2 1 sg13g2_dlygate4sd3_1 1 sg13g2_antennanp 1

# Hexagonal grid: the pitch along a row and between rows, both derived from
# the covering radius, which is the bound on the distance from a logic cell
# to its nearest island less a margin for the island's own spread
SPARE_MARGIN      ?= 10
SPARE_PLANE_REACH ?= 100
SPARE_PLANE_PITCH ?= 156
SPARE_PLANE_ROWS  ?= 135
SPARE_TOP_REACH   ?= 150
SPARE_TOP_PITCH   ?= 242
SPARE_TOP_ROWS    ?= 210

# Each island's clock cell is one of these, whichever brings its flops
# nearest the mean clock arrival
SPARE_CLOCK_CELLS ?= sg13g2_buf_2 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1

SPARE_PLANE_RESULTS = $(SPARE_PLANE_WORK)/results/ihp-sg13g2/dsk_plane/spare
SPARE_PLANE_FILL    = $(SPARE_PLANE_RESULTS)/6_1_fill.odb
SPARE_PLANE_CLOCKS  = $(SPARE_PLANE_RESULTS)/clock_arrivals.txt
SPARE_PLANE_FINAL   = $(SPARE_PLANE_RESULTS)/6_final.odb
SPARE_PLANE_VIEWS   = $(SPARE_PLANE_WORK)/views
SPARE_PLANE_START   = $(ECO_PLANE_FINAL)

SPARE_TOP_RESULTS = $(SPARE_TOP_WORK)/results/ihp-sg13g2/dsk_top/spare
SPARE_TOP_FILL    = $(SPARE_TOP_RESULTS)/6_1_fill.odb
SPARE_TOP_CLOCKS  = $(SPARE_TOP_RESULTS)/clock_arrivals.txt
SPARE_TOP_FINAL   = $(SPARE_TOP_RESULTS)/6_final.odb
SPARE_TOP_START   = $(ECO_TOP_FINAL)

SPARE_PLANE_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_DIR)/dsk_plane/config.mk WORK_HOME=$(SPARE_PLANE_WORK) \
                   FLOW_VARIANT=spare
SPARE_TOP_ORFS   = $(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_DIR)/dsk_top/config.mk WORK_HOME=$(SPARE_TOP_WORK) \
                   FLOW_VARIANT=spare PLANE_VIEWS=$(SPARE_PLANE_VIEWS) PLANE_GDS=$(SPARE_PLANE_RESULTS)/6_final.gds

SPARE_SUB_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(FLOW_DIR)/eco_flow.mk -f $(SPARE_FLOW_DIR)/spare_flow.mk

# Settings are hashed with the scripts through files that hold them
SPARE_PLANE_SETTINGS = $(SPARE_PLANE_WORK)/spare_settings.txt
SPARE_TOP_SETTINGS   = $(SPARE_TOP_WORK)/spare_settings.txt
SPARE_PLACE_SCRIPTS  = $(SPARE_FLOW_DIR)/tcl/spare_place.tcl $(FLOW_DIR)/tcl/common.tcl $(FLOW_DIR)/tcl/scan.tcl \
                       $(FLOW_DIR)/tcl/eco_logic.tcl $(FLOW_DIR)/tcl/routing_layers.tcl
CLOCK_ARRIVAL_SCRIPTS = $(SPARE_FLOW_DIR)/tcl/clock_arrivals.tcl $(FLOW_DIR)/tcl/extracted.tcl $(FLOW_DIR)/tcl/common.tcl \
                        $(FLOW_DIR)/tcl/scan.tcl

.PHONY: spare-plane spare-plane-views spare-top spare-settings

spare-settings:
	@mkdir -p $(SPARE_PLANE_WORK) $(SPARE_TOP_WORK)
	@echo "cells $(SPARE_CELLS) pitch $(SPARE_PLANE_PITCH) rows $(SPARE_PLANE_ROWS) margin $(SPARE_MARGIN) reach $(SPARE_PLANE_REACH) clock $(SPARE_CLOCK_CELLS)" \
	  > $(SPARE_PLANE_SETTINGS)
	@echo "cells $(SPARE_CELLS) pitch $(SPARE_TOP_PITCH) rows $(SPARE_TOP_ROWS) margin $(SPARE_MARGIN) reach $(SPARE_TOP_REACH) clock $(SPARE_CLOCK_CELLS)" \
	  > $(SPARE_TOP_SETTINGS)

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

spare-plane: spare-settings
	$(call redo_if_changed_db,$(SPARE_PLANE_CLOCKS),$(CLOCK_ARRIVAL_SCRIPTS) $(SPARE_PLANE_SETTINGS),$(SPARE_PLANE_START))
	$(SPARE_SUB_MAKE) $(SPARE_PLANE_CLOCKS)
	$(call redo_if_changed_db,$(SPARE_PLANE_FILL),$(SPARE_PLACE_SCRIPTS) $(SPARE_PLANE_SETTINGS),$(SPARE_PLANE_START) \
	  $(SPARE_PLANE_CLOCKS))
	$(SPARE_SUB_MAKE) $(SPARE_PLANE_FILL)
	$(call redo_if_changed_db,$(SPARE_PLANE_FINAL),$(SPARE_PLANE_SETTINGS),$(SPARE_PLANE_FILL))
	$(SPARE_SUB_MAKE) $(SPARE_PLANE_FINAL)

$(SPARE_PLANE_CLOCKS): $(CLOCK_ARRIVAL_SCRIPTS) $(SPARE_PLANE_SETTINGS)
	mkdir -p $(SPARE_PLANE_RESULTS)
	$(SPARE_PLANE_ORFS) run RUN_SCRIPT=$(SPARE_FLOW_DIR)/tcl/clock_arrivals.tcl RUN_LOG_NAME_STEM=7_0_clock_arrivals \
	  ARRIVALS_SOURCE=$(SPARE_PLANE_START) ARRIVALS_SDC=$(dir $(SPARE_PLANE_START))6_1_fill.sdc ARRIVALS_RESULT=$@ \
	  ARRIVALS_CELLS="$(SPARE_CLOCK_CELLS)" ARRIVALS_CLOCK_PORT=clk

# Islands placed, tied, clocked, stitched and routed on the ECO partition
$(SPARE_PLANE_FILL): $(SPARE_PLACE_SCRIPTS) $(SPARE_PLANE_SETTINGS)
	mkdir -p $(SPARE_PLANE_RESULTS)
	$(SPARE_PLANE_ORFS) run RUN_SCRIPT=$(SPARE_FLOW_DIR)/tcl/spare_place.tcl RUN_LOG_NAME_STEM=7_1_spare \
	  SPARE_SOURCE=$(SPARE_PLANE_START) SPARE_ARRIVALS=$(SPARE_PLANE_CLOCKS) SPARE_RESULT=$@ SPARE_CELLS="$(SPARE_CELLS)" \
	  SPARE_PITCH=$(SPARE_PLANE_PITCH) SPARE_ROW_PITCH=$(SPARE_PLANE_ROWS) SPARE_MARGIN=$(SPARE_MARGIN) SPARE_REACH=$(SPARE_PLANE_REACH) SPARE_CLOCK_PORT=clk \
	  SPARE_CLOCK_CELLS="$(SPARE_CLOCK_CELLS)" SPARE_CHAIN_PORTS="scan_out[0] scan_out[1]"

$(SPARE_PLANE_FINAL): $(SPARE_PLANE_SETTINGS)
	cp $(dir $(SPARE_PLANE_START))6_1_fill.sdc $(SPARE_PLANE_RESULTS)/6_1_fill.sdc
	$(SPARE_PLANE_ORFS) do-6_report do-gds

# Views of the partition with spares, one corner in each session
spare-plane-views: spare-plane
	$(call redo_if_changed_db,$(SPARE_PLANE_VIEWS)/dsk_plane.lef,$(VIEW_INPUTS),$(SPARE_PLANE_FINAL))
	$(SPARE_SUB_MAKE) $(SPARE_PLANE_VIEWS)/dsk_plane.lef

$(SPARE_PLANE_VIEWS)/dsk_plane.lef: $(VIEW_INPUTS)
	mkdir -p $(SPARE_PLANE_VIEWS)
	for corner in slow fast typ; do \
	  $(SPARE_PLANE_ORFS) run CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(SPARE_PLANE_VIEWS) \
	    RUN_SCRIPT=$(FLOW_DIR)/tcl/write_views.tcl RUN_LOG_NAME_STEM=6_8_views_$$corner || exit 1; \
	done

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

spare-top: spare-settings spare-plane-views
	$(call redo_if_changed_db,$(SPARE_TOP_CLOCKS),$(CLOCK_ARRIVAL_SCRIPTS) $(SPARE_TOP_SETTINGS),$(SPARE_TOP_START) \
	  $(addprefix $(SPARE_PLANE_VIEWS)/,dsk_plane.lef dsk_plane_slow.lib dsk_plane_fast.lib))
	$(SPARE_SUB_MAKE) $(SPARE_TOP_CLOCKS)
	$(call redo_if_changed_db,$(SPARE_TOP_FILL),$(SPARE_PLACE_SCRIPTS) $(SPARE_TOP_SETTINGS),$(SPARE_TOP_START) \
	  $(SPARE_PLANE_VIEWS)/dsk_plane.lef $(SPARE_TOP_CLOCKS))
	$(SPARE_SUB_MAKE) $(SPARE_TOP_FILL)
	$(call redo_if_changed_db,$(SPARE_TOP_FINAL),$(SPARE_TOP_SETTINGS),$(SPARE_TOP_FILL) $(SPARE_PLANE_RESULTS)/6_final.gds)
	$(SPARE_SUB_MAKE) $(SPARE_TOP_FINAL)

$(SPARE_TOP_CLOCKS): $(CLOCK_ARRIVAL_SCRIPTS) $(SPARE_TOP_SETTINGS)
	mkdir -p $(SPARE_TOP_RESULTS)
	$(SPARE_TOP_ORFS) run RUN_SCRIPT=$(SPARE_FLOW_DIR)/tcl/clock_arrivals.tcl RUN_LOG_NAME_STEM=7_0_clock_arrivals \
	  ARRIVALS_SOURCE=$(SPARE_TOP_START) ARRIVALS_SDC=$(dir $(SPARE_TOP_START))6_1_fill.sdc ARRIVALS_RESULT=$@ \
	  ARRIVALS_CELLS="$(SPARE_CLOCK_CELLS)" ARRIVALS_CLOCK_PORT=clk

$(SPARE_TOP_FILL): $(SPARE_PLACE_SCRIPTS) $(SPARE_TOP_SETTINGS)
	mkdir -p $(SPARE_TOP_RESULTS)
	$(SPARE_TOP_ORFS) run RUN_SCRIPT=$(SPARE_FLOW_DIR)/tcl/spare_place.tcl RUN_LOG_NAME_STEM=7_1_spare \
	  SPARE_SOURCE=$(SPARE_TOP_START) SPARE_ARRIVALS=$(SPARE_TOP_CLOCKS) SPARE_RESULT=$@ SPARE_CELLS="$(SPARE_CELLS)" \
	  SPARE_PITCH=$(SPARE_TOP_PITCH) SPARE_ROW_PITCH=$(SPARE_TOP_ROWS) SPARE_MARGIN=$(SPARE_MARGIN) SPARE_REACH=$(SPARE_TOP_REACH) SPARE_CLOCK_PORT=clk \
	  SPARE_CLOCK_CELLS="$(SPARE_CLOCK_CELLS)" SPARE_CHAIN_PORTS="scan_out[8]"

$(SPARE_TOP_FINAL): $(SPARE_TOP_SETTINGS)
	cp $(dir $(SPARE_TOP_START))6_1_fill.sdc $(SPARE_TOP_RESULTS)/6_1_fill.sdc
	$(SPARE_TOP_ORFS) do-6_report do-gds

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: print-spare-cells spare-check spare-check-bad spare-plane-scan spare-top-scan fpcheck-spare \
        lookup-check-spare ir-sum-check-spare flat-timing-spare

SPARE_CHECK_BAD_DB   ?= $(CI_RESULTS)/3_3_place_gp.odb
SPARE_CHECK_SHORT_DB ?=

print-spare-cells:
	@echo $(SPARE_CELLS)

spare-check:
	scripts/spare_check plane $(SPARE_PLANE_FINAL)
	scripts/spare_check top $(SPARE_TOP_FINAL)

# A block without islands, and one whose islands must reach every cell within
# 20 um, must both be refused
spare-check-bad:
	@mkdir -p $(BUILD)/checks
	@if scripts/spare_check plane $(SPARE_CHECK_BAD_DB) > $(BUILD)/checks/spare_none.log 2>&1; then \
	  cat $(BUILD)/checks/spare_none.log; echo "spare_check accepted a block without islands"; exit 1; \
	fi
	@grep "SPARE_CHECK FAIL no spare island" $(BUILD)/checks/spare_none.log
	@if [ -n "$(SPARE_CHECK_SHORT_DB)" ]; then \
	  if scripts/spare_check plane $(SPARE_CHECK_SHORT_DB) 20 > $(BUILD)/checks/spare_short.log 2>&1; then \
	    cat $(BUILD)/checks/spare_short.log; echo "spare_check accepted a reach of 20 um"; exit 1; \
	  fi; \
	  grep "over the bound of 20.0 um" $(BUILD)/checks/spare_short.log; \
	fi

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

.PHONY: pictures-spare

# Both levels with their spare islands drawn in red
pictures-spare:
	$(SPARE_PLANE_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/picture.tcl RUN_LOG_NAME_STEM=picture_spare \
	  PICTURE_SOURCE=6_final PICTURE_BOXES=$(SPARE_PLANE_WORK)/picture_spare.txt PICTURE_NEW_PATTERN="spare_*"
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_png.py $(SPARE_PLANE_WORK)/picture_spare.txt $(PROJECT_ROOT)/runs/dsk_plane_spare.png
	$(SPARE_TOP_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/picture.tcl RUN_LOG_NAME_STEM=picture_spare \
	  PICTURE_SOURCE=6_final PICTURE_BOXES=$(SPARE_TOP_WORK)/picture_spare.txt PICTURE_NEW_PATTERN="spare_*"
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_png.py $(SPARE_TOP_WORK)/picture_spare.txt $(PROJECT_ROOT)/runs/dsk_top_spare.png

# Own checks of the base with spares, on its databases and its sign-off runs
spare-plane-scan:
	SCANSHIFT_OUT=$(SPARE_PLANE_WORK)/scanshift $(PROJECT_ROOT)/scripts/scanshift $(SPARE_PLANE_FINAL)

spare-top-scan:
	SCANSHIFT_OUT=$(SPARE_TOP_WORK)/scanshift $(PROJECT_ROOT)/scripts/scanshift --top $(SPARE_TOP_FINAL) $(SPARE_PLANE_FINAL)

fpcheck-spare:
	FPCHECK_START=$(PLANE_RESULTS)/2_1_floorplan.odb scripts/fpcheck plane $(SPARE_PLANE_FINAL)
	FPCHECK_VIEWS=$(SPARE_PLANE_VIEWS) scripts/fpcheck top $(SPARE_TOP_FINAL)

lookup-check-spare:
	LOOKUP_CHECK_OUT=$(CURDIR)/$(BUILD)/checks/lookup-spare scripts/lookup_check --run $(BUILD)/signoff/dsk_plane_spare

ir-sum-check-spare:
	scripts/ir_sum_check --plane $(BUILD)/signoff/dsk_plane_spare/report.json --top $(BUILD)/signoff/dsk_top_spare/report.json \
	  --plane-name dsk_plane_spare --top-name dsk_top_spare

flat-timing-spare:
	FLAT_TIMING_OUT=$(BUILD)/flat/spare scripts/flat_timing $(BUILD)/signoff/dsk_top_spare $(BUILD)/signoff/dsk_plane_spare
