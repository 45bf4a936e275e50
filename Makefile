# Watzmann-SIC build
#
# Each level has a section below with its RTL, constraints and stages, and is
# built under $(BUILD_DIR)/LEVEL. A layout stage is a script flow/LEVEL/STAGE.tcl
# that opens the database of the stage before it and saves STAGE.odb and
# STAGE.def, so make restarts from the stage that changed.

BUILD_DIR ?= build
include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: ci-lane synth-lane floorplan-lane pdn-lane place-lane equiv-lane check-floorplan-lane test-floorplan-check

KIT_REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SLOW_CELLS := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# RTL file list of a design description
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# $(call layout,LEVEL_DIR,SCRIPT,STAGE) runs one layout stage and keeps its log
layout = mkdir -p $(1)/logs && RESULTS_DIR=$(1) REPORTS_DIR=$(1)/reports $(PNR) $(2) > $(1)/logs/$(3).log 2>&1 \
	|| { tail -40 $(1)/logs/$(3).log; exit 1; }

# Lane partition
LANE_DIR := $(BUILD_DIR)/sic_lane
LANE_DESIGN ?= designs/sic_lane.json
LANE_RTL = $(if $(wildcard $(LANE_DESIGN)),$(call design_files,$(LANE_DESIGN)))
LANE_SDC := constraints/sic_lane_func.sdc constraints/sic_lane_shift.sdc
LANE_FLOW := flow/sic_lane/setup.tcl $(wildcard flow/lib/*.tcl) $(LANE_SDC)
LANE_STAGES := floorplan pdn place
LANE_LIBERTY := $(KIT_SLOW_CELLS) $(KIT_REFS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# What CI runs for the lane: synthesis to global placement, its checks and equivalence
ci-lane: place-lane check-floorplan-lane test-floorplan-check equiv-lane

synth-lane: $(LANE_DIR)/synth.v
floorplan-lane: $(LANE_DIR)/floorplan.odb
pdn-lane: $(LANE_DIR)/pdn.odb
place-lane: $(LANE_DIR)/place.odb

$(LANE_DIR)/synth.v: $(LANE_DESIGN) $(LANE_RTL) $(LANE_SDC) tools/synth.tcl
	mkdir -p $(LANE_DIR)/logs
	$(SYNTH) top=sic_lane out=$(LANE_DIR) sdc=constraints/sic_lane_func.sdc $(LANE_RTL) \
		> $(LANE_DIR)/logs/synth.log 2>&1 || { tail -40 $(LANE_DIR)/logs/synth.log; exit 1; }

$(LANE_STAGES:%=$(LANE_DIR)/%.odb): $(LANE_DIR)/%.odb: flow/sic_lane/%.tcl $(LANE_FLOW)
	$(call layout,$(LANE_DIR),$<,$*)

$(LANE_DIR)/floorplan.odb: $(LANE_DIR)/synth.v
$(LANE_DIR)/pdn.odb: $(LANE_DIR)/floorplan.odb
$(LANE_DIR)/place.odb: $(LANE_DIR)/pdn.odb

# The placed netlist against the RTL, with the scan enable held low
equiv-lane: $(LANE_DIR)/place.odb
	$(call EQUIV,$(LANE_DIR)/equiv,sic_lane,$(LANE_DIR)/place_equiv.v,$(LANE_DIR)/synth_stages,$(LANE_LIBERTY),clk,{scan_en: 0},$(LANE_RTL))

# Floorplan and scan targets of the placed lane
check_floorplan = CHECK_SETUP=$(1) CHECK_DB=$(2) CHECK_STAGE=$(3) $(PNR) scripts/check_floorplan.tcl

check-floorplan-lane: $(LANE_DIR)/place.odb
	$(call check_floorplan,flow/sic_lane/setup.tcl,$(LANE_DIR)/floorplan.odb,floorplan)
	$(call check_floorplan,flow/sic_lane/setup.tcl,$(LANE_DIR)/place.odb,place)

# The same check on a lane that breaks its targets must fail
test-floorplan-check:
	mkdir -p $(LANE_DIR)/tests
	for stage in floorplan place; do \
		! $(call check_floorplan,tests/cases/floorplan_bad/setup.tcl,tests/cases/floorplan_bad/lane.def,$$stage) \
			> $(LANE_DIR)/tests/floorplan_bad_$$stage.log 2>&1 || exit 1; \
		grep FAIL $(LANE_DIR)/tests/floorplan_bad_$$stage.log; \
		grep "^check_floorplan $$stage: [1-9][0-9]* faults" $(LANE_DIR)/tests/floorplan_bad_$$stage.log || exit 1; \
	done
