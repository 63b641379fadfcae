# ------------------------------------------------------------------------------
# eco_flow.mk
# Repeated frame tag change on the routed partition and the top
# ------------------------------------------------------------------------------

ECO_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

ECO_SRC         ?= $(BUILD)/eco/src
ECO_PLANE_START ?= $(PLANE_FINAL)
ECO_PLANE_WORK  ?= $(FLOW_BUILD)/dsk_plane_eco
ECO_TOP_WORK    ?= $(FLOW_BUILD)/dsk_top_eco

# The repair after the change keeps a setup margin, because each round
# repairs on estimates of the nets it has just changed. With the signed-off
# cells in place, three rounds read -0.34, -0.27 and -0.30 ns, and a fourth
# stopped in repair_design (RSZ-0074, a global route to 1 of a tap net's 2
# pins), so three are run.
ECO_SETUP_MARGIN  ?= 0.10
ECO_REPAIR_ROUNDS ?= 3

# The signed-off nets that the change left alone are dont_touch in the
# repair, and a pin swap on a gate that reads one stopped it (ODB-0372)
ECO_SETUP_SEQUENCE ?= sizeup,split

ECO_PLANE_SYNTH   = $(ECO_PLANE_WORK)/results/ihp-sg13g2/dsk_plane/base
ECO_PLANE_RESULTS = $(ECO_PLANE_WORK)/results/ihp-sg13g2/dsk_plane/eco
ECO_PLANE_REPORTS = $(ECO_PLANE_WORK)/reports/ihp-sg13g2/dsk_plane/eco
ECO_PLANE_EDIT    = $(ECO_PLANE_RESULTS)/7_1_eco.odb
ECO_PLANE_FINAL   = $(ECO_PLANE_RESULTS)/6_final.odb
ECO_PLANE_VIEWS   = $(ECO_PLANE_WORK)/views

ECO_TOP_START   ?= $(TOP_FINAL)
ECO_TOP_SYNTH   = $(ECO_TOP_WORK)/results/ihp-sg13g2/dsk_top/base
ECO_TOP_RESULTS = $(ECO_TOP_WORK)/results/ihp-sg13g2/dsk_top/eco
ECO_TOP_EDIT    = $(ECO_TOP_RESULTS)/7_1_eco.odb
ECO_TOP_FINAL   = $(ECO_TOP_RESULTS)/6_final.odb

# The top's status bits reach their read data registers only at the STATUS
# address, one of 1,024, so the compare draws 16,384 values for each source.
# The new logic's taps lie up to 4 mm away, beside the partitions' alarm
# pins, and with the cells held in a region the legalizer placed none of
# those drawn to the region's corner (DPL-0017), so the top's edit places
# them without one.
ECO_TOP_SIM_BITS ?= 16384

# The top's repair runs two rounds. Its rounds go on for a fanout of 14 on a
# signed-off buffer, whose 10 antenna diodes sign-off sets aside, and the
# third stopped in the resizer (RSZ-0074) on a tapped net.
ECO_TOP_REPAIR_ROUNDS ?= 2

# Sources of the patched copy, whose design files name them from the root
eco_files = $(shell python3 -c 'import json, os; \
  files = json.load(open("$(abspath $(ECO_SRC))/designs/$(1).json"))["files"]; \
  print(" ".join(os.path.join("$(PROJECT_ROOT)", f) for f in files))')

# The top leaves out the partition's own units, as its configuration does
eco_top_files = $(shell python3 -c 'import json, os; \
  design = lambda name: json.load(open("$(abspath $(ECO_SRC))/designs/" + name + ".json"))["files"]; \
  top, plane = design("dsk_top"), design("dsk_plane"); \
  common = [f for f in plane if os.path.basename(f) in ("dsk_pkg.sv", "dsk_clkgate.sv")]; \
  print(" ".join(os.path.join("$(PROJECT_ROOT)", f) for f in top if f not in plane or f in common))')

ECO_PLANE_ORFS = $(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_DIR)/dsk_plane/config.mk WORK_HOME=$(ECO_PLANE_WORK) \
                 PLANE_FILES="$(call eco_files,dsk_plane)"
ECO_TOP_ORFS   = $(ORFS_MAKE) DESIGN_CONFIG=$(FLOW_DIR)/dsk_top/config.mk WORK_HOME=$(ECO_TOP_WORK) \
                 PLANE_VIEWS=$(ECO_PLANE_VIEWS) PLANE_GDS=$(ECO_PLANE_RESULTS)/6_final.gds \
                 TOP_FILES="$(eco_top_files)"

# Date rules are judged again in a make of their own once the inputs whose
# content has not changed are dated back
ECO_SUB_MAKE = $(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk -f $(ECO_FLOW_DIR)/eco_flow.mk \
               ECO_SRC=$(ECO_SRC) ECO_PLANE_START=$(ECO_PLANE_START) ECO_PLANE_WORK=$(ECO_PLANE_WORK) \
               ECO_TOP_START=$(ECO_TOP_START) ECO_TOP_WORK=$(ECO_TOP_WORK)

ECO_PLANE_SYNTH_INPUTS = $(call eco_files,dsk_plane) $(abspath $(ECO_SRC))/designs/dsk_plane.json \
                         $(FLOW_DIR)/dsk_plane/config.mk $(FLOW_DIR)/dsk_plane/setup.tcl $(FLOW_DIR)/tcl/scan.tcl \
                         $(FLOW_DIR)/tcl/common.tcl $(PROJECT_ROOT)/constraints/dsk_plane_func.sdc
ECO_INPUTS             = $(ECO_FLOW_DIR)/tcl/eco_plane.tcl $(ECO_FLOW_DIR)/tcl/eco_logic.tcl \
                         $(FLOW_DIR)/tcl/scan.tcl $(FLOW_DIR)/tcl/common.tcl
# The repair's settings are hashed with its scripts through a file that holds
# them, so that edits elsewhere in this file leave the repaired partition be
ECO_REPAIR_SETTINGS    = $(ECO_PLANE_WORK)/repair_settings.txt
ECO_REPAIR_SCRIPTS     = $(ECO_FLOW_DIR)/tcl/eco_repair.tcl $(ECO_FLOW_DIR)/tcl/eco_logic.tcl $(FLOW_DIR)/tcl/common.tcl
ECO_REPAIR_INPUTS      = $(ECO_REPAIR_SCRIPTS) $(ECO_REPAIR_SETTINGS)
ECO_TOP_SYNTH_INPUTS   = $(eco_top_files) $(abspath $(ECO_SRC))/designs/dsk_top.json \
                         $(FLOW_DIR)/dsk_top/config.mk $(FLOW_DIR)/dsk_top/setup.tcl $(FLOW_DIR)/dsk_top/synth_keep.tcl \
                         $(FLOW_DIR)/tcl/scan.tcl $(FLOW_DIR)/tcl/common.tcl $(PROJECT_ROOT)/constraints/dsk_top_func.sdc
ECO_TOP_SETTINGS       = $(ECO_TOP_WORK)/eco_settings.txt
ECO_TOP_EDIT_INPUTS    = $(ECO_INPUTS) $(ECO_TOP_SETTINGS)
ECO_TOP_EDIT_DBS       = $(ECO_TOP_START) $(ECO_TOP_SYNTH)/1_synth.odb $(ECO_PLANE_VIEWS)/dsk_plane.lef
# The repair times the top against the ECO partition's views, and the GDS
# takes in the ECO partition's
ECO_TOP_REPAIR_INPUTS  = $(ECO_REPAIR_SCRIPTS) $(FLOW_DIR)/tcl/clock_slew.tcl $(ECO_TOP_SETTINGS)
ECO_TOP_REPAIR_DBS     = $(ECO_TOP_EDIT) $(ECO_PLANE_RESULTS)/6_final.gds \
                         $(addprefix $(ECO_PLANE_VIEWS)/,dsk_plane_slow.lib dsk_plane_fast.lib dsk_plane_typ.lib)

.PHONY: eco-plane eco-plane-synth eco-plane-route eco-plane-count eco-plane-scan eco-plane-views \
        eco-top eco-top-synth eco-top-route pictures-eco

# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------

eco-plane: eco-plane-route eco-plane-count eco-plane-scan eco-plane-views

eco-plane-synth: eco-src
	$(call redo_if_changed,$(ECO_PLANE_SYNTH)/1_2_yosys.v,$(ECO_PLANE_SYNTH_INPUTS))
	$(ECO_PLANE_ORFS) synth

eco-plane-route: eco-plane-synth
	@test -f $(ECO_PLANE_START) || { echo "ECO FAIL missing start database $(ECO_PLANE_START)"; exit 1; }
	@mkdir -p $(dir $(ECO_REPAIR_SETTINGS)); \
	echo "margin $(ECO_SETUP_MARGIN) rounds $(ECO_REPAIR_ROUNDS) sequence $(ECO_SETUP_SEQUENCE)" > $(ECO_REPAIR_SETTINGS)
	$(call redo_if_changed_db,$(ECO_PLANE_EDIT),$(ECO_INPUTS),$(ECO_PLANE_START) $(ECO_PLANE_SYNTH)/1_synth.odb)
	$(ECO_SUB_MAKE) $(ECO_PLANE_EDIT)
	$(call redo_if_changed_db,$(ECO_PLANE_FINAL),$(ECO_REPAIR_INPUTS),$(ECO_PLANE_EDIT))
	$(ECO_SUB_MAKE) $(ECO_PLANE_FINAL)

# New logic taken in from the patched netlist, placed, clocked, stitched and
# routed on the routed partition
$(ECO_PLANE_EDIT): $(ECO_INPUTS)
	mkdir -p $(ECO_PLANE_RESULTS)
	$(ECO_PLANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_FLOW_DIR)/tcl/eco_plane.tcl RUN_LOG_NAME_STEM=7_1_eco \
	  ECO_SOURCE=$(abspath $(ECO_PLANE_START)) ECO_NETLIST=$(ECO_PLANE_SYNTH)/1_synth.odb ECO_RESULT=$@

# Post-route repair on extracted parasitics with the signed-off cells in
# place, fill, final report and GDS
$(ECO_PLANE_FINAL): $(ECO_REPAIR_INPUTS)
	cp $(dir $(ECO_PLANE_START))6_1_fill.sdc $(ECO_PLANE_RESULTS)/6_1_fill.sdc
	$(ECO_PLANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_FLOW_DIR)/tcl/eco_repair.tcl RUN_LOG_NAME_STEM=7_2_repair \
	  ECO_SOURCE=$(abspath $(ECO_PLANE_START)) REPAIR_SOURCE=$(ECO_PLANE_EDIT) REPAIR_RESULT=$(ECO_PLANE_RESULTS)/6_1_fill.odb \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) REPAIR_ROUNDS=$(ECO_REPAIR_ROUNDS) SETUP_MOVE_SEQUENCE=$(ECO_SETUP_SEQUENCE) SKIP_PIN_SWAP=1
	$(ECO_PLANE_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Added and changed cells against the start, at most 3% of its cells
eco-plane-count: eco-plane-route
	$(ECO_PLANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_FLOW_DIR)/tcl/eco_count.tcl RUN_LOG_NAME_STEM=7_3_count \
	  ECO_SOURCE=$(abspath $(ECO_PLANE_START)) ECO_FINAL=$(ECO_PLANE_FINAL) ECO_CELLS=$(ECO_PLANE_RESULTS)/eco_cells.txt

eco-plane-scan: eco-plane-route
	SCANSHIFT_OUT=$(ECO_PLANE_WORK)/scanshift $(PROJECT_ROOT)/scripts/scanshift $(ECO_PLANE_FINAL)

# Views of the ECO partition, one corner in each session
eco-plane-views: eco-plane-route
	$(call redo_if_changed_db,$(ECO_PLANE_VIEWS)/dsk_plane.lef,$(VIEW_INPUTS),$(ECO_PLANE_FINAL))
	$(ECO_SUB_MAKE) $(ECO_PLANE_VIEWS)/dsk_plane.lef

$(ECO_PLANE_VIEWS)/dsk_plane.lef: $(VIEW_INPUTS)
	mkdir -p $(ECO_PLANE_VIEWS)
	for corner in slow fast typ; do \
	  $(ECO_PLANE_ORFS) FLOW_VARIANT=eco run CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(ECO_PLANE_VIEWS) \
	    RUN_SCRIPT=$(FLOW_DIR)/tcl/write_views.tcl RUN_LOG_NAME_STEM=6_8_views_$$corner || exit 1; \
	done

# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------

# The top's change is an ECO on the signed-off top, as the partition's is:
# the patched top is synthesized, its new and changed registers' cones are
# taken into the routed top, which reads the ECO partition's abstract, and
# the repair, with every signed-off cell in place, times it against the ECO
# partition's views. A stage of its own then buffers any register clock pin
# that is slow at the typical corner, where sign-off holds clock slew, and
# the GDS takes in the ECO partition's. A top built anew from the patched RTL
# had met timing on the earlier ECO partition's views, and on the present
# ones its placement missed the lookup path by 1.06 ns and its global route
# overflowed after repair.
eco-top: eco-top-route

eco-top-synth: eco-plane-views
	$(call redo_if_changed,$(ECO_TOP_SYNTH)/1_2_yosys.v,$(ECO_TOP_SYNTH_INPUTS))
	$(ECO_TOP_ORFS) synth

eco-top-route: eco-top-synth
	@test -f $(ECO_TOP_START) || { echo "ECO FAIL missing start database $(ECO_TOP_START)"; exit 1; }
	@mkdir -p $(dir $(ECO_TOP_SETTINGS)); \
	echo "bits $(ECO_TOP_SIM_BITS) margin $(ECO_SETUP_MARGIN) rounds $(ECO_TOP_REPAIR_ROUNDS) sequence $(ECO_SETUP_SEQUENCE)" \
	  > $(ECO_TOP_SETTINGS)
	$(call redo_if_changed_db,$(ECO_TOP_EDIT),$(ECO_TOP_EDIT_INPUTS),$(ECO_TOP_EDIT_DBS))
	$(ECO_SUB_MAKE) $(ECO_TOP_EDIT)
	$(call redo_if_changed_db,$(ECO_TOP_FINAL),$(ECO_TOP_REPAIR_INPUTS),$(ECO_TOP_REPAIR_DBS))
	$(ECO_SUB_MAKE) $(ECO_TOP_FINAL)

$(ECO_TOP_EDIT): $(ECO_TOP_EDIT_INPUTS)
	mkdir -p $(ECO_TOP_RESULTS)
	$(ECO_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_FLOW_DIR)/tcl/eco_plane.tcl RUN_LOG_NAME_STEM=7_1_eco \
	  ECO_SOURCE=$(abspath $(ECO_TOP_START)) ECO_NETLIST=$(ECO_TOP_SYNTH)/1_synth.odb ECO_RESULT=$@ \
	  ECO_SIM_BITS=$(ECO_TOP_SIM_BITS) ECO_REGION=0

$(ECO_TOP_FINAL): $(ECO_TOP_REPAIR_INPUTS)
	cp $(dir $(ECO_TOP_START))6_1_fill.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	$(ECO_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(ECO_FLOW_DIR)/tcl/eco_repair.tcl RUN_LOG_NAME_STEM=7_2_repair \
	  ECO_SOURCE=$(abspath $(ECO_TOP_START)) REPAIR_SOURCE=$(ECO_TOP_EDIT) REPAIR_RESULT=$(ECO_TOP_RESULTS)/6_1_repair.odb \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) REPAIR_ROUNDS=$(ECO_TOP_REPAIR_ROUNDS) SETUP_MOVE_SEQUENCE=$(ECO_SETUP_SEQUENCE) SKIP_PIN_SWAP=1
	$(ECO_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/tcl/clock_slew.tcl RUN_LOG_NAME_STEM=7_3_clock_slew \
	  CORNERS=typ CLOCK_SOURCE=$(ECO_TOP_RESULTS)/6_1_repair.odb CLOCK_RESULT=$(ECO_TOP_RESULTS)/6_1_fill.odb
	$(ECO_TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# Both ECO levels with the cells that their edits added drawn in red
pictures-eco:
	$(ECO_PLANE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/tcl/picture.tcl RUN_LOG_NAME_STEM=picture_eco \
	  PICTURE_SOURCE=6_final PICTURE_BOXES=$(ECO_PLANE_WORK)/picture_eco.txt PICTURE_NEW_CELLS=$(ECO_PLANE_RESULTS)/eco_cells.txt
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_png.py $(ECO_PLANE_WORK)/picture_eco.txt $(PROJECT_ROOT)/runs/dsk_plane_eco.png
	$(ECO_TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(FLOW_DIR)/tcl/picture.tcl RUN_LOG_NAME_STEM=picture_eco \
	  PICTURE_SOURCE=6_final PICTURE_BOXES=$(ECO_TOP_WORK)/picture_eco.txt PICTURE_NEW_CELLS=$(ECO_TOP_RESULTS)/eco_cells.txt
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/layout_png.py $(ECO_TOP_WORK)/picture_eco.txt $(PROJECT_ROOT)/runs/dsk_top_eco.png
