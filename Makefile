# Watzmann-SIC build
#
# Each level has a section below with its RTL, constraints and stages, and is
# built under $(BUILD_DIR)/LEVEL. A layout stage is a script flow/LEVEL/STAGE.tcl
# that opens the database of the stage before it and saves STAGE.odb and
# STAGE.def, so make restarts from the stage that changed.

BUILD_DIR ?= build
include tools/tools.mk

# Speed grades (constraints/grades.tcl): one layout of each level serves the
# specification's 115.2 MHz (115m2) and the 122.88 MHz grade (122m88), and is
# implemented at the faster one. Synthesis, layout and the project's own timing
# scripts read the grade from SIC_GRADE; sign-off's configurations set their own.
FLOW_GRADE ?= 122m88
export SIC_GRADE := $(FLOW_GRADE)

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
LANE_SDC := constraints/sic_lane_func.sdc constraints/sic_lane_shift.sdc constraints/sic_lane_ports.tcl constraints/grades.tcl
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
		grep -x "FAIL outline: die 484.00 x 600.00 um, target 1281.60 x 646.38 um" $(LANE_DIR)/tests/floorplan_bad_$$stage.log || exit 1; \
		grep "^check_floorplan $$stage: [1-9][0-9]* faults" $(LANE_DIR)/tests/floorplan_bad_$$stage.log || exit 1; \
	done

# Lane back end: clock tree, routing, ECO, GDS and the views that the top reads
.PHONY: cts-lane route-lane eco-lane gds-lane views-lane

LANE_VIEWS := $(LANE_DIR)/views
LANE_BACK_STAGES := cts route eco

cts-lane: $(LANE_DIR)/cts.odb
route-lane: $(LANE_DIR)/route.odb
eco-lane: $(LANE_DIR)/eco.odb
gds-lane: $(LANE_DIR)/final.gds
views-lane: $(LANE_VIEWS)/sic_lane.lef $(foreach corner,slow typ fast,$(LANE_VIEWS)/sic_lane_$(corner).lib)

$(LANE_BACK_STAGES:%=$(LANE_DIR)/%.odb): $(LANE_DIR)/%.odb: flow/sic_lane/%.tcl $(LANE_FLOW)
	$(call layout,$(LANE_DIR),$<,$*)

$(LANE_DIR)/cts.odb: $(LANE_DIR)/place.odb
$(LANE_DIR)/route.odb: $(LANE_DIR)/cts.odb
$(LANE_DIR)/eco.odb: $(LANE_DIR)/route.odb

$(LANE_DIR)/final.gds: flow/sic_lane/finish.tcl $(LANE_DIR)/eco.odb $(LANE_FLOW)
	$(call layout,$(LANE_DIR),$<,finish)

$(LANE_VIEWS)/sic_lane_slow.lib $(LANE_VIEWS)/sic_lane_fast.lib: $(LANE_VIEWS)/sic_lane_%.lib: flow/sic_lane/views.tcl $(LANE_DIR)/final.gds $(LANE_FLOW)
	export VIEW_CORNER=$*; $(call layout,$(LANE_DIR),$<,views_$*)

# The abstract is the same at every corner and comes with the typical view
$(LANE_VIEWS)/sic_lane_typ.lib $(LANE_VIEWS)/sic_lane_abstract.lef &: flow/sic_lane/views.tcl $(LANE_DIR)/final.gds $(LANE_FLOW)
	export VIEW_CORNER=typ; $(call layout,$(LANE_DIR),$<,views_typ)

# Top level
TOP_DIR := $(BUILD_DIR)/sic_top
TOP_DESIGN ?= design.json
TOP_RTL = $(filter-out $(filter-out rtl/sic_pkg.sv,$(LANE_RTL)),$(call design_files,$(TOP_DESIGN)))
TOP_SDC := constraints/sic_top_func.sdc constraints/sic_top_shift.sdc constraints/grades.tcl
TOP_FLOW := flow/sic_top/setup.tcl $(wildcard flow/lib/*.tcl) $(TOP_SDC) constraints/sic_lane_ports.tcl
TOP_STAGES := floorplan pdn place

# Lane views that the top reads: the lane back end's once it has written them,
# and until then early views from the placed lane. TOP_LANE_VIEWS on the
# command line picks either folder.
LANE_EARLY_VIEWS := $(LANE_DIR)/early_views
TOP_LANE_VIEWS ?= $(if $(wildcard $(LANE_VIEWS)/sic_lane.lef),$(LANE_VIEWS),$(LANE_EARLY_VIEWS))
TOP_LANE_LEF = $(TOP_LANE_VIEWS)/sic_lane.lef
TOP_LANE_LIB = $(TOP_LANE_VIEWS)/sic_lane_slow.lib $(TOP_LANE_VIEWS)/sic_lane_fast.lib

# The delivered top is this one: the system checks, the hand-off views and
# the release bars take its layout and sign-off run.
DELIVERED_TOP_DIR := $(TOP_DIR)
DELIVERED_TOP_TOML := signoff/sic_top.toml

.PHONY: early-views-lane synth-top floorplan-top pdn-top place-top early-top early-top-synth

early-views-lane: $(LANE_EARLY_VIEWS)/sic_lane.lef $(foreach corner,slow typ fast,$(LANE_EARLY_VIEWS)/sic_lane_$(corner).lib)

$(LANE_EARLY_VIEWS)/sic_lane_slow.lib $(LANE_EARLY_VIEWS)/sic_lane_fast.lib: $(LANE_EARLY_VIEWS)/sic_lane_%.lib: flow/sic_top/lane_views.tcl $(LANE_DIR)/place.odb $(LANE_FLOW)
	export VIEW_CORNER=$* LANE_PLACED=$(LANE_DIR)/place.odb; $(call layout,$(LANE_EARLY_VIEWS),$<,views_$*)

# The abstract is the same at every corner and comes with the typical view
$(LANE_EARLY_VIEWS)/sic_lane_typ.lib $(LANE_EARLY_VIEWS)/sic_lane.lef &: flow/sic_top/lane_views.tcl $(LANE_DIR)/place.odb $(LANE_FLOW)
	export VIEW_CORNER=typ LANE_PLACED=$(LANE_DIR)/place.odb; $(call layout,$(LANE_EARLY_VIEWS),$<,views_typ)

synth-top: $(TOP_DIR)/synth.v
floorplan-top: $(TOP_DIR)/floorplan.odb
pdn-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb

# The lanes are cells of their slow view, so synthesis keeps them as black boxes.
# Every clock gate of the top is in the RTL with its test enable on scan_mode.
# Synthesis adds none of its own, because it would tie their test enable low
# and stop their registers in scan shift.
$(TOP_DIR)/synth.v: $(TOP_DESIGN) $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_LANE_LEF) $(TOP_LANE_VIEWS)/sic_lane_slow.lib
	mkdir -p $(TOP_DIR)/logs
	$(SYNTH) top=sic_top out=$(TOP_DIR) sdc=constraints/sic_top_func.sdc \
		extra_lib=$(TOP_LANE_VIEWS)/sic_lane_slow.lib extra_lef=$(TOP_LANE_LEF) $(TOP_RTL) \
		> $(TOP_DIR)/logs/synth.log 2>&1 || { tail -40 $(TOP_DIR)/logs/synth.log; exit 1; }

$(TOP_STAGES:%=$(TOP_DIR)/%.odb): $(TOP_DIR)/%.odb: flow/sic_top/%.tcl $(TOP_FLOW) $(TOP_LANE_LEF) $(TOP_LANE_LIB)
	export LANE_VIEWS=$(TOP_LANE_VIEWS); $(call layout,$(TOP_DIR),$<,$*)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/synth.v flow/sic_top/released_interface.def
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/floorplan.odb
$(TOP_DIR)/place.odb: $(TOP_DIR)/pdn.odb

# The released top's interface (outline, rows, lanes and banks, pins,
# TopMetal2 straps and their vias), which the floorplan places pins from and the frozen check
# compares against. Written once from release 1.3's final layout, in a build
# of its tag: make released-interface RELEASED_LAYOUT=that/build/sic_top_eco/final.def
RELEASED_LAYOUT ?=
.PHONY: released-interface
released-interface:
	test -n "$(RELEASED_LAYOUT)" || { echo "released-interface: name RELEASED_LAYOUT" >&2; exit 1; }
	python3 scripts/interface_def.py --def $(RELEASED_LAYOUT) --tech-lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
		--layers TopVia2 TopMetal2 --components sic_lane RM_IHPSG13_2P_512x32_c2_bm_bist \
		--out flow/sic_top/released_interface.def --source "the release 1.3 top (v1.3, make gds-eco)"

# Constraints of every mode on the placed top, with ideal clocks
early-top: $(TOP_DIR)/place.def $(TOP_LANE_LIB) $(TOP_LANE_VIEWS)/sic_lane_typ.lib
	$(SIGNOFF) run signoff/sic_top.toml --early $(TOP_DIR)/place.def -D lane_views=$(TOP_LANE_VIEWS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/early_top

# The same on the synthesized top, which is what CI builds of it
early-top-synth: $(TOP_DIR)/synth.v $(TOP_LANE_LIB) $(TOP_LANE_VIEWS)/sic_lane_typ.lib
	$(SIGNOFF) run signoff/sic_top.toml --early $(TOP_DIR)/synth.v -D lane_views=$(TOP_LANE_VIEWS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/early_top_synth

$(TOP_DIR)/place.def: $(TOP_DIR)/place.odb

# Top back end: clock tree, routing, ECO and the GDS with the routed lanes merged
.PHONY: cts-top route-top eco-top gds-top

TOP_BACK_STAGES := cts route eco

cts-top: $(TOP_DIR)/cts.odb
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
gds-top: $(TOP_DIR)/final.gds

$(TOP_BACK_STAGES:%=$(TOP_DIR)/%.odb): $(TOP_DIR)/%.odb: flow/sic_top/%.tcl $(TOP_FLOW) $(TOP_LANE_LEF) $(TOP_LANE_LIB)
	export LANE_VIEWS=$(TOP_LANE_VIEWS); $(call layout,$(TOP_DIR),$<,$*)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/place.odb
$(TOP_DIR)/route.odb: $(TOP_DIR)/cts.odb
$(TOP_DIR)/eco.odb: $(TOP_DIR)/route.odb
$(TOP_DIR)/route.odb $(TOP_DIR)/eco.odb: flow/sic_top/repair.tcl tools/top_repair.tcl

# The lanes' views and layout must come from the same routed lane.
$(TOP_DIR)/final.gds: flow/sic_top/finish.tcl $(TOP_DIR)/eco.odb $(TOP_FLOW) $(LANE_VIEWS)/sic_lane_typ.lib $(LANE_DIR)/final.gds
	export LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_DIR)/final.gds; $(call layout,$(TOP_DIR),$<,finish)

# Function checks of both levels: lock, design description, bench, coverage and mutants
SIGNOFF := signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_DIR := $(BUILD_DIR)/signoff

.PHONY: ci function-lane function-top early-lane

function-lane:
	$(SIGNOFF) run signoff/sic_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/function_lane

function-top:
	$(SIGNOFF) run signoff/sic_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/function_top

# The 122.88 MHz grade's configurations: the lock, their design descriptions
# and the bench at the grade's clock; the bench, coverage and mutants above
# are the same RTL and bench at the specification's clock
.PHONY: function-122m88 grade-designs test-grade-designs
function-122m88: grade-designs
	$(SIGNOFF) run signoff/sic_lane_122m88.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/function_lane_122m88
	$(SIGNOFF) run signoff/sic_top_122m88.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/function_top_122m88

# The grade's design descriptions are generated (scripts/grade_designs.py)
# and committed; this fails where they differ from what it writes
grade-designs:
	python3 scripts/grade_designs.py 122m88 --check

# A grade description with the specification's period must fail the check
test-grade-designs:
	rm -rf $(BUILD_DIR)/grade_designs_bad && mkdir -p $(BUILD_DIR)/grade_designs_bad/designs $(BUILD_DIR)/grade_designs_bad/constraints
	cp design.json $(BUILD_DIR)/grade_designs_bad/
	cp designs/sic_lane.json designs/sic_lane_122m88.json $(BUILD_DIR)/grade_designs_bad/designs/
	cp constraints/grades.tcl $(BUILD_DIR)/grade_designs_bad/constraints/
	cp design.json $(BUILD_DIR)/grade_designs_bad/designs/sic_top_122m88.json
	! python3 scripts/grade_designs.py 122m88 --check --root $(BUILD_DIR)/grade_designs_bad 2> $(BUILD_DIR)/grade_designs_bad/check.log
	grep -x "designs/sic_top_122m88.json differs from what scripts/grade_designs.py 122m88 writes" $(BUILD_DIR)/grade_designs_bad/check.log
	! grep -q sic_lane_122m88 $(BUILD_DIR)/grade_designs_bad/check.log

# Constraints and taps of the placed lane, before routing
early-lane: $(LANE_DIR)/place.def
	$(SIGNOFF) run signoff/sic_lane.toml --early $(LANE_DIR)/place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/early_lane

$(LANE_DIR)/place.def: $(LANE_DIR)/place.odb

# What CI runs on every landing
ci: function-lane function-top function-122m88 test-grade-designs sticky-clip test-sticky-clip ci-lane early-lane early-top-synth checks test-checks test-idle-ratio

# Own checks
#
# Short simulations of what sign-off does not measure: control outputs known
# after reset, the update latency, and scan shift through the lane's chains.
# Each test-* target gives its check a bad input from tests/cases, which must
# fail it with the expected message.
.PHONY: checks test-checks reset-x test-reset-x reset-x-routed test-reset-x-routed latency test-latency scan-lane test-scan-lane

CHECKS_DIR := $(BUILD_DIR)/checks
SIM_MODELS := $(addprefix $(KIT_REFS)/,sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
TOP_SIM_FILES = $(call design_files,$(TOP_DESIGN)) $(SIM_MODELS)

checks: reset-x latency scan-lane
test-checks: test-reset-x test-latency test-scan-lane

# $(call own_check,NAME,BENCH,FILES,PLUSARGS) passes when the bench ends with PASS
own_check = mkdir -p $(CHECKS_DIR) && printf '%s\n' $(3) > $(CHECKS_DIR)/$(1).f && \
	{ $(call SIMULATE,$(CHECKS_DIR)/$(1).f,$(2),$(CHECKS_DIR)/$(1).log,$(4)) || { tail -20 $(CHECKS_DIR)/$(1).log; exit 1; }; } && \
	grep -E '^(FIGURE |[a-z-]+: )' $(CHECKS_DIR)/$(1).log && grep -q ': PASS$$' $(CHECKS_DIR)/$(1).log

# $(call own_check_fails,NAME,BENCH,FILES,PLUSARGS,MESSAGE) passes when the bench fails with MESSAGE
own_check_fails = mkdir -p $(CHECKS_DIR) && printf '%s\n' $(3) > $(CHECKS_DIR)/$(1).f && \
	! $(call SIMULATE,$(CHECKS_DIR)/$(1).f,$(2),$(CHECKS_DIR)/$(1).log,$(4)) && \
	grep -m 4 -E '$(5)' $(CHECKS_DIR)/$(1).log && grep -E ': FAIL' $(CHECKS_DIR)/$(1).log

# $(call patched,FILE,PATCH,DIR) writes a patched copy of FILE into DIR
patched = mkdir -p $(3) && patch -s -o - $(1) $(2) > $(3)/$(notdir $(1))

# No control output of sic_top, nor upd_valid or pass_end of a lane, unknown after reset
reset-x:
	$(call own_check,reset_x,reset_x_tb,$(TOP_SIM_FILES) tests/reset_x_tb.sv)

# The same on the routed netlists of the top and the lane, with the kit's
# cell models. Its first run failed on the scan outputs, whose chains ended
# on flops without reset; the stitching now ends every chain on a flop with one.
# The banks' clip flags and STICKY.clip are checked too (CLIP_FLAGS).
reset-x-routed: $(DELIVERED_TOP_DIR)/final.gds $(LANE_DIR)/final.gds
	$(call own_check,reset_x_routed,reset_x_tb,+define+CLIP_FLAGS $(SIM_MODELS) $(DELIVERED_TOP_DIR)/final.v $(LANE_DIR)/final.v tests/reset_x_tb.sv)

# The same with bank 0's clip flag left out of reset
test-reset-x-routed: $(DELIVERED_TOP_DIR)/final.gds $(LANE_DIR)/final.gds
	mkdir -p $(CHECKS_DIR)/reset_x_routed_bad
	python3 tests/cases/unreset_register.py $(DELIVERED_TOP_DIR)/final.v 'u_dp.u_bank0.sum_clip' $(CHECKS_DIR)/reset_x_routed_bad/sic_top.v
	$(call own_check_fails,reset_x_routed_bad,reset_x_tb,+define+CLIP_FLAGS $(SIM_MODELS) $(CHECKS_DIR)/reset_x_routed_bad/sic_top.v $(LANE_DIR)/final.v tests/reset_x_tb.sv,,u_dp.u_bank0.sum_clip is unknown)

# The same with one valid register of the stream ports left out of reset
test-reset-x:
	$(call patched,rtl/sic_stream_out.sv,tests/cases/reset_x_no_valid_reset.patch,$(CHECKS_DIR)/reset_x_bad)
	$(call own_check_fails,reset_x_bad,reset_x_tb,$(subst rtl/sic_stream_out.sv,$(CHECKS_DIR)/reset_x_bad/sic_stream_out.sv,$(TOP_SIM_FILES)) tests/reset_x_tb.sv,,(seg_out_valid|res_rsp_valid) is unknown)

# Lane output register to bank write, at most the specification's seven cycles
latency:
	$(call own_check,latency,latency_tb,$(TOP_SIM_FILES) tests/latency_tb.sv)

# The same with two transport registers added between the lanes and the queues.
# One register would still meet the limit, because the design keeps a spare cycle.
test-latency:
	$(call patched,rtl/sic_top.sv,tests/cases/latency_two_registers.patch,$(CHECKS_DIR)/latency_bad)
	$(call own_check_fails,latency_bad,latency_tb,$(subst rtl/sic_top.sv,$(CHECKS_DIR)/latency_bad/sic_top.sv,$(TOP_SIM_FILES)) tests/latency_tb.sv,,written 8 cycles after the lane output)

# Scan shift through both chains of the placed lane, against the lengths that
# the stitching reported
SCAN_LANE_NETLIST ?= $(LANE_DIR)/place.v
SCAN_LANE_REPORT := $(LANE_DIR)/reports/scan_chains.txt
scan_lengths = $$(awk '/^chain / { printf "+chain%s_length=%s ", $$2, $$3 }' $(SCAN_LANE_REPORT)) \
	+scan_flops=$$(grep -c '^ *sg13g2_sdf' $(1))

scan-lane: $(LANE_DIR)/place.odb
	$(call own_check,scan_lane,scan_shift_tb,$(SIM_MODELS) $(SCAN_LANE_NETLIST) tests/scan_shift_check.sv tests/scan_shift_tb.sv,$(call scan_lengths,$(SCAN_LANE_NETLIST)))

# The same with the scan data pin of the middle flop of chain 0 left open
test-scan-lane: $(LANE_DIR)/place.odb
	mkdir -p $(CHECKS_DIR)/scan_lane_bad
	tclsh tests/cases/scan_break.tcl $(SCAN_LANE_NETLIST) $(SCAN_LANE_REPORT) 0 782 $(CHECKS_DIR)/scan_lane_bad/sic_lane.v
	$(call own_check_fails,scan_lane_bad,scan_shift_tb,$(SIM_MODELS) $(CHECKS_DIR)/scan_lane_bad/sic_lane.v tests/scan_shift_check.sv tests/scan_shift_tb.sv,$(call scan_lengths,$(SCAN_LANE_NETLIST)),chain 0 gives no known bit)

# Scan shift through all twelve chains of the routed top, with the routed lane
# netlist in each of the four lanes. Chains 0 to 3 are the top's own, and lane
# N holds chains 4+2N and 5+2N. Both routed netlists carry neither supply pins
# nor fill or decap cells, so the kit's models are all they need.
.PHONY: scan-top test-scan-top

SCAN_TOP_NETLIST := $(DELIVERED_TOP_DIR)/final.v
SCAN_TOP_LANE_NETLIST := $(LANE_DIR)/final.v
SCAN_TOP_REPORT := $(TOP_DIR)/reports/scan_chains.txt
scan_top_lengths = $$(awk '/^chain / { printf "+chain%s_length=%s ", $$2, $$3 }' $(SCAN_TOP_REPORT)) \
	$$(awk '/^chain / { for (lane = 0; lane < 4; lane++) printf "+chain%s_length=%s ", 4 + 2 * lane + $$2, $$3 }' $(SCAN_LANE_REPORT)) \
	+scan_flops=$$(( $$(grep -c '^ *sg13g2_sdf' $(1)) + $$(grep -c '^ *sic_lane ' $(1)) * $$(grep -c '^ *sg13g2_sdf' $(2)) ))

# Every clocked flip-flop of the top must be on a chain
scan-top: $(DELIVERED_TOP_DIR)/final.gds $(LANE_DIR)/final.gds
	python3 scripts/offchain_flops.py $(SCAN_TOP_NETLIST)
	$(call own_check,scan_top,scan_shift_top_tb,$(SIM_MODELS) $(SCAN_TOP_NETLIST) $(SCAN_TOP_LANE_NETLIST) tests/scan_shift_check.sv tests/scan_shift_top_tb.sv,$(call scan_top_lengths,$(SCAN_TOP_NETLIST),$(SCAN_TOP_LANE_NETLIST)))

# The same with the middle flop of top chain 3 and of lane chain 1 left open,
# which must break chain 3 and the second chain of every lane
test-scan-top: $(DELIVERED_TOP_DIR)/final.gds $(LANE_DIR)/final.gds
	mkdir -p $(CHECKS_DIR)/scan_top_bad
	tclsh tests/cases/scan_break.tcl $(SCAN_TOP_NETLIST) $(SCAN_TOP_REPORT) 3 788 $(CHECKS_DIR)/scan_top_bad/sic_top.v
	tclsh tests/cases/scan_break.tcl $(SCAN_TOP_LANE_NETLIST) $(SCAN_LANE_REPORT) 1 782 $(CHECKS_DIR)/scan_top_bad/sic_lane.v
	$(call own_check_fails,scan_top_bad,scan_shift_top_tb,$(SIM_MODELS) $(CHECKS_DIR)/scan_top_bad/sic_top.v $(CHECKS_DIR)/scan_top_bad/sic_lane.v tests/scan_shift_check.sv tests/scan_shift_top_tb.sv,$(call scan_top_lengths,$(SCAN_TOP_NETLIST),$(SCAN_TOP_LANE_NETLIST)),chain 3 gives no known bit)
	for chain in 5 7 9 11; do grep "chain $$chain gives no known bit" $(CHECKS_DIR)/scan_top_bad.log || exit 1; done
	python3 tests/cases/unscanned_register.py $(SCAN_TOP_NETLIST) 'u_regs.sticky_clip' $(CHECKS_DIR)/scan_top_bad/sic_top_unscanned.v
	! python3 scripts/offchain_flops.py $(CHECKS_DIR)/scan_top_bad/sic_top_unscanned.v > $(CHECKS_DIR)/scan_top_bad/offchain.log
	grep 'offchain: FAIL: .* is clocked and on no scan chain' $(CHECKS_DIR)/scan_top_bad/offchain.log

# STICKY.clip's latency and set-wins priority in exact core cycles, on the
# register block alone; the top's bench sees them only across the APB
# synchronizer
.PHONY: sticky-clip test-sticky-clip
STICKY_CLIP_FILES = rtl/sic_pkg.sv rtl/sync_bit.sv rtl/sic_regs.sv tests/sticky_clip_tb.sv

sticky-clip:
	$(call own_check,sticky_clip,sticky_clip_tb,$(STICKY_CLIP_FILES))

# The same with a clear that wins over a set in the same cycle
test-sticky-clip:
	$(call patched,rtl/sic_regs.sv,tests/cases/sticky_clip_clear_wins.patch,$(CHECKS_DIR)/sticky_clip_bad)
	$(call own_check_fails,sticky_clip_bad,sticky_clip_tb,$(subst rtl/sic_regs.sv,$(CHECKS_DIR)/sticky_clip_bad/sic_regs.sv,$(STICKY_CLIP_FILES)),,set against clear)

# Murphi models of the scheduler's messages and the bank pipeline, outside CI
.PHONY: model test-model model-tools

model-tools:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model: model-tools
	model/run.sh

# Each broken variant under tests/cases/model must fail its model
test-model: model-tools
	model/run.sh --faults

# Idle-to-full ratio of standard-cell power, from the sign-off power check run
# on the workload and on the idle run at both levels
# at each speed grade. The runs of the 122.88 MHz grade carry its name.
GRADES := 115m2 122m88
# $(call grade_suffix,GRADE) is empty for the specification's grade and _GRADE otherwise
grade_suffix = $(if $(filter 115m2,$(1)),,_$(1))
power_runs = $(foreach level,lane top,$(foreach run,workload idle,$(SIGNOFF_DIR)/power_$(level)_$(run)$(call grade_suffix,$(1))))
POWER_RUNS := $(foreach grade,$(GRADES),$(call power_runs,$(grade)))
.PHONY: idle-ratio test-idle-ratio power-runs

power-runs:
	@$(foreach grade,$(GRADES),$(foreach level,lane top,$(foreach run,workload idle,\
		$(SIGNOFF) run signoff/sic_$(level)$(call grade_suffix,$(grade)).toml --only power -D power_run=$(run) \
			$(if $(filter top,$(level)),-D lane_report=$(SIGNOFF_DIR)/sic_lane$(call grade_suffix,$(grade))/report.json) \
			-j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/power_$(level)_$(run)$(call grade_suffix,$(grade)) &&))) true

idle_ratio = python3 scripts/idle_ratio.py $(foreach level,lane top,$(foreach run,workload idle,--$(level)-$(run) $(SIGNOFF_DIR)/power_$(level)_$(run)$(call grade_suffix,$(1))/report.json))

idle-ratio:
	$(foreach grade,$(GRADES),$(call idle_ratio,$(grade)) &&) true

# An idle run drawing a fifth of full load, and a report without macro power, must both fail
test-idle-ratio:
	! python3 scripts/idle_ratio.py --top-workload tests/cases/idle_ratio/top_workload.json --top-idle tests/cases/idle_ratio/top_idle_high.json \
		--lane-workload tests/cases/idle_ratio/lane_workload.json --lane-idle tests/cases/idle_ratio/lane_idle.json > $(BUILD_DIR)/idle_ratio_high.log
	grep "is over 15" $(BUILD_DIR)/idle_ratio_high.log
	! python3 scripts/idle_ratio.py --top-workload tests/cases/idle_ratio/top_workload.json --top-idle tests/cases/idle_ratio/top_idle_high.json \
		--lane-workload tests/cases/idle_ratio/lane_no_macro.json --lane-idle tests/cases/idle_ratio/lane_idle.json > $(BUILD_DIR)/idle_ratio_missing.log
	grep "no macro_power_mw" $(BUILD_DIR)/idle_ratio_missing.log

# Power and IR drop at the corner of peak supply current, lane first. The top
# counts each lane with the lane's own run at that corner. Its run must read
# the lane's GDS (lvs does), or the top does not take it for that lane's run.
# Both grades have their own pair of runs.
peak_run = $(SIGNOFF_DIR)/sic_$(1)$(call grade_suffix,$(2))_peak
.PHONY: signoff-peak

signoff-peak:
	@$(foreach grade,$(GRADES),\
		$(SIGNOFF) run signoff/sic_lane$(call grade_suffix,$(grade))_peak.toml --only power,ir,lvs -j $(SIGNOFF_JOBS) \
			--out $(call peak_run,lane,$(grade)) && \
		$(SIGNOFF) run signoff/sic_top$(call grade_suffix,$(grade))_peak.toml --only power,ir \
			-D lane_report=$(call peak_run,lane,$(grade))/report.json -j $(SIGNOFF_JOBS) --out $(call peak_run,top,$(grade)) &&) true

# Capacitance of the kit's decap cells between VDD and VSS at each corner
.PHONY: decap-cap test-decap-cap

decap-cap:
	python3 scripts/decap_cap.py --out $(BUILD_DIR)/decap_cap.tsv

# A cell that the kit's netlist does not hold must fail the measurement
test-decap-cap:
	mkdir -p $(BUILD_DIR)
	! python3 scripts/decap_cap.py --cells sg13g2_decap_5 --out $(BUILD_DIR)/decap_cap_bad.tsv > $(BUILD_DIR)/decap_cap_bad.log 2>&1
	grep "decap_cap: FAIL: sg13g2_decap_5 .*unknown subckt" $(BUILD_DIR)/decap_cap_bad.log
	test ! -e $(BUILD_DIR)/decap_cap_bad.tsv

# Sign-off of every level, then the own checks that it does not cover
# The lane's whole run stands at its default folder, where the top's check of
# its levels finds it. Flat timing reads the parasitics of both runs.
SIGNOFF_LANE := $(SIGNOFF_DIR)/sic_lane
SIGNOFF_TOP := $(SIGNOFF_DIR)/sic_top
DELIVERED_TOP_SIGNOFF := $(SIGNOFF_TOP)
FLAT_DIR := $(BUILD_DIR)/flat

# Release 1.4's lane constraints, which the budget table compares the revised set with
LANE_PREVIOUS_SDC := $(FLAT_DIR)/lane_func_v14.sdc

$(LANE_PREVIOUS_SDC):
	mkdir -p $(FLAT_DIR)
	git show v1.4:constraints/sic_lane_func.sdc > $@ || { echo "lane budgets: no tag v1.4 to take release 1.4's lane constraints from" >&2; exit 1; }
.PHONY: signoff signoff-lane signoff-top flat-timing test-flat-budgets handoff

signoff: signoff-lane signoff-top signoff-lane-122m88 signoff-top-122m88 flat-timing flat-timing-115m2 flat-timing-shift lane-budgets-115m2 \
	test-flat-budgets test-flat-figures power-runs idle-ratio \
	checks test-checks scan-top test-scan-top reset-x-routed test-reset-x-routed sticky-clip test-sticky-clip test-antenna-lef lane-pin-antennas \
	signoff-peak spare-report test-spare-report fill-report test-decap-cap buffer-report test-buffer-report

# SIGNOFF_RECORD=--record renews runs/signoff.csv from both whole runs.
SIGNOFF_RECORD ?=

signoff-lane: $(LANE_DIR)/final.gds $(LANE_VIEWS)/sic_lane.lef $(LANE_VIEWS)/sic_lane_slow.lib $(LANE_VIEWS)/sic_lane_fast.lib
	$(SIGNOFF) run signoff/sic_lane.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top: $(TOP_DIR)/final.gds signoff-lane
	$(SIGNOFF) run signoff/sic_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# The same layouts at the 122.88 MHz grade, whose top run takes the lane run
# of its own grade
.PHONY: signoff-lane-122m88 signoff-top-122m88
signoff-lane-122m88: $(LANE_DIR)/final.gds $(LANE_VIEWS)/sic_lane.lef $(LANE_VIEWS)/sic_lane_slow.lib $(LANE_VIEWS)/sic_lane_fast.lib
	$(SIGNOFF) run signoff/sic_lane_122m88.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

signoff-top-122m88: $(TOP_DIR)/final.gds signoff-lane-122m88
	$(SIGNOFF) run signoff/sic_top_122m88.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# The release bars at both levels and both grades, after make signoff;
# nothing may be open
.PHONY: release
release:
	@$(foreach grade,$(GRADES),$(foreach level,lane top,\
		$(SIGNOFF) run signoff/sic_$(level)$(call grade_suffix,$(grade)).toml --release -j $(SIGNOFF_JOBS) \
			--out $(SIGNOFF_DIR)/release_$(level)$(call grade_suffix,$(grade)) &&)) true

# Both levels flat, each lane with its own parasitics, at every corner of the
# 122.88 MHz grade, at the slow corner of 115.2 MHz and in scan shift at the
# slow and fast corners, and the lanes' register clock as the top's flow
# estimates it from their view. Each run fails on setup or hold below zero at
# any corner that it times, on insertion delay over 5.1 ns or on skew over
# 0.8 ns, and its lane budget table fails on a missed budget. The functional
# budgets give the top's share of a scan path beyond its half-period scan
# port budget, so their table at 115.2 MHz takes the late figures of that
# clock and the early ones of the 122.88 MHz run, which do not depend on the
# period.
FLAT_115M2_DIR := $(BUILD_DIR)/flat_115m2
FLAT_SHIFT_DIR := $(BUILD_DIR)/flat_shift

# $(call flat_run,GRADE,FOLDER,CORNERS[,MODE]) times both levels flat at each corner
flat_run = mkdir -p $(2) && for pair in $(foreach corner,$(3),$(corner)=$(call signoff_corner,$(corner))); do \
		corner=$${pair%%=*}; spef=$${pair\#*=}; \
		SIC_GRADE=$(1) CORNER=$$corner MODE=$(or $(4),func) LANE_NETLIST=$(LANE_DIR)/final.v TOP_NETLIST=$(DELIVERED_TOP_DIR)/final.v \
		LANE_SPEF=$(SIGNOFF_LANE)/parasitics/$$spef.spef TOP_SPEF=$(DELIVERED_TOP_SIGNOFF)/parasitics/$$spef.spef \
		REPORT=$(2)/$$corner.figures PATHS=$(2)/$$corner.paths BUDGETS=$(2)/$$corner.budgets.tsv \
		$(PNR) scripts/flat_timing.tcl > $(2)/$$corner.log 2>&1 || { tail -20 $(2)/$$corner.log; exit 1; }; \
	done && python3 scripts/flat_figures.py $(foreach corner,$(3),$(2)/$(corner).figures) | tee $(2)/judged.txt && \
	grep -qx 'flat_figures: 0 failures in $(words $(3)) files' $(2)/judged.txt

.PHONY: flat-timing-115m2 flat-timing-shift test-flat-figures
flat-timing-115m2:
	$(call flat_run,115m2,$(FLAT_115M2_DIR),slow)
	cat $(FLAT_115M2_DIR)/slow.figures

flat-timing: $(LANE_PREVIOUS_SDC)
	$(call flat_run,122m88,$(FLAT_DIR),slow typ fast)
	cat $(FLAT_DIR)/slow.figures $(FLAT_DIR)/typ.figures $(FLAT_DIR)/fast.figures
	LANE_VIEWS=$(LANE_VIEWS) TOP_DB=$(DELIVERED_TOP_DIR)/final.odb TOP_SPEF=$(DELIVERED_TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	FLAT_FIGURES=$(FLAT_DIR)/slow.figures TABLE=$(FLAT_DIR)/lane_clocks.tsv \
	RESULTS_DIR=$(FLAT_DIR)/lane_clocks REPORTS_DIR=$(FLAT_DIR)/lane_clocks \
	$(PNR) scripts/lane_clock_views.tcl > $(FLAT_DIR)/lane_clocks.log 2>&1 || { tail -20 $(FLAT_DIR)/lane_clocks.log; exit 1; }
	grep FIGURE $(FLAT_DIR)/lane_clocks.log
	cat $(FLAT_DIR)/lane_clocks.tsv
	$(call lane_budget_table,$(FLAT_DIR)/lane_budgets.rst)

# The top holds its reset port high in shift, and the test mode passes it
# straight to the lanes, so the lanes' reset is constant there.
flat-timing-shift:
	$(call flat_run,122m88,$(FLAT_SHIFT_DIR),slow fast,shift)
	$(call shift_budget_table,$(FLAT_SHIFT_DIR)/lane_budgets.rst)

# The functional lane budget table at 115.2 MHz
.PHONY: lane-budgets-115m2
lane-budgets-115m2: $(LANE_PREVIOUS_SDC)
	$(call lane_budget_table,$(FLAT_115M2_DIR)/lane_budgets.rst,$(FLAT_115M2_DIR)/slow.budgets.tsv,115m2)

# Figures over each limit must fail the judgement, one limit at a time, as
# must a figure that is missing or a line that cannot be read
FLAT_FIGURE_TESTS := $(BUILD_DIR)/flat_figure_tests
test-flat-figures:
	mkdir -p $(FLAT_FIGURE_TESTS)
	for case in setup_slack_ns=-0.500 hold_slack_ns=-0.010 clock_latency_max_ns=5.200 clock_skew_ns=1.200; do \
		name=$${case%%=*}; value=$${case#*=}; \
		awk -v name=$$name -v value=$$value '$$1 == name { $$2 = value } { print }' $(FLAT_DIR)/slow.figures > $(FLAT_FIGURE_TESTS)/$$name.figures; \
		! python3 scripts/flat_figures.py $(FLAT_FIGURE_TESTS)/$$name.figures > $(FLAT_FIGURE_TESTS)/$$name.log || exit 1; \
		grep -x "flat_figures: FAIL: $(FLAT_FIGURE_TESTS)/$$name.figures: $$name $$value, at [a-z]* [0-9.]*" $(FLAT_FIGURE_TESTS)/$$name.log || exit 1; \
		grep -x "flat_figures: 1 failures in 1 files" $(FLAT_FIGURE_TESTS)/$$name.log || exit 1; \
	done
	grep -v '^clock_skew_ns ' $(FLAT_DIR)/slow.figures > $(FLAT_FIGURE_TESTS)/no_skew.figures
	! python3 scripts/flat_figures.py $(FLAT_FIGURE_TESTS)/no_skew.figures > $(FLAT_FIGURE_TESTS)/no_skew.log
	grep -x "flat_figures: FAIL: $(FLAT_FIGURE_TESTS)/no_skew.figures: no clock_skew_ns" $(FLAT_FIGURE_TESTS)/no_skew.log
	sed 's/^setup_slack_ns .*/setup_slack_ns INF/' $(FLAT_DIR)/slow.figures > $(FLAT_FIGURE_TESTS)/unread.figures
	! python3 scripts/flat_figures.py $(FLAT_FIGURE_TESTS)/unread.figures > $(FLAT_FIGURE_TESTS)/unread.log
	grep -x "flat_figures: FAIL: $(FLAT_FIGURE_TESTS)/unread.figures:1: cannot read 'setup_slack_ns INF' as a name and a number" $(FLAT_FIGURE_TESTS)/unread.log

# The same table with one lane input made late beyond its budget must fail
test-flat-budgets: $(LANE_PREVIOUS_SDC)
	awk -F '\t' -v OFS='\t' '$$1 == "u_lane1" && $$2 == "rst_n" { $$4 = "9.000" } { print }' $(FLAT_DIR)/slow.budgets.tsv > $(FLAT_DIR)/late_bad.tsv
	! python3 scripts/lane_budgets.py --mode func --grade 122m88 --sdc constraints/sic_lane_func.sdc --previous $(LANE_PREVIOUS_SDC) --late $(FLAT_DIR)/late_bad.tsv \
		--early $(FLAT_DIR)/fast.budgets.tsv --out $(FLAT_DIR)/lane_budgets_bad.rst 2> $(FLAT_DIR)/lane_budgets_bad.log
	grep "1 budget lines missed" $(FLAT_DIR)/lane_budgets_bad.log
	grep -E '^``rst_n``.* 9\.000 +u_lane1 +-[0-9.]+ miss' $(FLAT_DIR)/lane_budgets_bad.rst
	sed 's/^\(lane_inputs [0-9.]*\) [-0-9.]* rst_n$$/\1 rst_n/' constraints/sic_lane_ports.tcl > $(FLAT_DIR)/lane_ports_bad.tcl
	sed 's|^source constraints/sic_lane_ports.tcl$$|source $(FLAT_DIR)/lane_ports_bad.tcl|' constraints/sic_lane_func.sdc > $(FLAT_DIR)/lane_func_bad.sdc
	! python3 scripts/lane_budgets.py --mode func --grade 122m88 --sdc $(FLAT_DIR)/lane_func_bad.sdc --previous $(LANE_PREVIOUS_SDC) --late $(FLAT_DIR)/slow.budgets.tsv \
		--early $(FLAT_DIR)/fast.budgets.tsv --out $(FLAT_DIR)/lane_budgets_bad_line.rst 2> $(FLAT_DIR)/lane_budgets_bad_line.log
	grep -E "lane_ports_bad.tcl:[0-9]+: cannot read 'lane_inputs [0-9.]+ rst_n' as 'lane_inputs LATE EARLY PORTS'" $(FLAT_DIR)/lane_budgets_bad_line.log
	test ! -e $(FLAT_DIR)/lane_budgets_bad_line.rst
	sed 's/^\(lane_scan_[a-z]*\) [0-9.]* /\1 1.0 /' constraints/sic_lane_ports.tcl > $(FLAT_SHIFT_DIR)/lane_ports_11ns.tcl
	test $$(grep -c '^lane_scan_[a-z]* 1\.0 ' $(FLAT_SHIFT_DIR)/lane_ports_11ns.tcl) = 2
	sed 's|^source constraints/sic_lane_ports.tcl$$|source $(FLAT_SHIFT_DIR)/lane_ports_11ns.tcl|' constraints/sic_lane_shift.sdc > $(FLAT_SHIFT_DIR)/lane_shift_11ns.sdc
	! python3 scripts/lane_budgets.py --mode shift --sdc $(FLAT_SHIFT_DIR)/lane_shift_11ns.sdc --late $(FLAT_SHIFT_DIR)/slow.budgets.tsv \
		--early $(FLAT_SHIFT_DIR)/fast.budgets.tsv --constant rst_n --out $(FLAT_SHIFT_DIR)/lane_budgets_11ns.rst 2> $(FLAT_SHIFT_DIR)/lane_budgets_11ns.log
	grep "2 budget lines missed" $(FLAT_SHIFT_DIR)/lane_budgets_11ns.log
	grep -E '^``scan_in\[\*\]`` +in +11\.00 .* -[0-9.]+ +miss( |$$)' $(FLAT_SHIFT_DIR)/lane_budgets_11ns.rst
	grep -E '^``scan_out\[\*\]`` +out +11\.00 .* -[0-9.]+ +miss( |$$)' $(FLAT_SHIFT_DIR)/lane_budgets_11ns.rst

# What the antenna checker sees at the lanes' pins in the routed top, which
# reads the lane abstract with its antenna values
.PHONY: lane-pin-antennas
lane-pin-antennas: $(DELIVERED_TOP_DIR)/final.gds
	mkdir -p $(CHECKS_DIR)
	TOP_DB=$(DELIVERED_TOP_DIR)/final.odb REPORT=$(CHECKS_DIR)/top_antennas_verbose.rpt $(PNR) scripts/lane_pin_antennas.tcl \
		> $(CHECKS_DIR)/lane_pin_antennas.log 2>&1 || { tail -20 $(CHECKS_DIR)/lane_pin_antennas.log; exit 1; }
	python3 scripts/lane_pin_antennas.py $(CHECKS_DIR)/top_antennas_verbose.rpt sic_lane | tee $(CHECKS_DIR)/lane_pin_antennas.txt
	rm $(CHECKS_DIR)/top_antennas_verbose.rpt

# Final layouts against those of an earlier build, such as a previous
# release: databases, DEF and netlists by checksum, cells by kind, and GDS
# as streams with their time stamps set aside and shape by shape.
# REFERENCE_BUILD names the other build, COMPARE_LEVELS the levels.
.PHONY: compare-layouts test-compare-layouts
REFERENCE_BUILD ?=
COMPARE_LEVELS ?= sic_lane sic_top
compare-layouts:
	test -n "$(REFERENCE_BUILD)" || { echo "compare-layouts: name REFERENCE_BUILD" >&2; exit 1; }
	@for level in $(COMPARE_LEVELS); do for file in final.odb final.def final.v; do \
		a=$$(sha256sum < $(REFERENCE_BUILD)/$$level/$$file) && b=$$(sha256sum < $(BUILD_DIR)/$$level/$$file) || exit 1; \
		if [ "$$a" = "$$b" ]; then echo "compare-layouts: $$level/$$file identical"; else echo "compare-layouts: $$level/$$file DIFFERENT"; fail=1; fi; \
	done; done; \
	for level in $(COMPARE_LEVELS); do \
		python3 scripts/def_mix.py $$level $(REFERENCE_BUILD)/$$level/final.def $(BUILD_DIR)/$$level/final.def || exit 1; \
		$(PYTHON_EXE) scripts/compare_layouts.py $(REFERENCE_BUILD)/$$level/final.gds $(BUILD_DIR)/$$level/final.gds || fail=1; \
	done; exit $${fail:-0}

# The lane's GDS against a copy without one shape must differ
test-compare-layouts: $(LANE_DIR)/final.gds
	mkdir -p $(CHECKS_DIR)
	$(PYTHON_EXE) tests/cases/drop_shape.py $(LANE_DIR)/final.gds $(CHECKS_DIR)/lane_one_shape_less.gds
	! $(PYTHON_EXE) scripts/compare_layouts.py $(LANE_DIR)/final.gds $(CHECKS_DIR)/lane_one_shape_less.gds > $(CHECKS_DIR)/compare_bad.log 2>&1
	grep "streams DIFFERENT" $(CHECKS_DIR)/compare_bad.log
	grep "shapes DIFFERENT" $(CHECKS_DIR)/compare_bad.log

# Spare clusters of each routed level against the plan that placement wrote:
# mix, ties, share of the logic cells and distance from every register. The
# rules read the DEF as it stands and rebuild no layout.
.PHONY: spare-report test-spare-report
SPARE_TEST_DIR := $(CHECKS_DIR)/spares

# $(call spare_report,DEF,PLAN,REPORT)
spare_report = python3 scripts/spare_report.py --def $(1) --plan $(2) --lef $(KIT_CELL_LEF) --out $(3)

spare-report:
	for level in sic_lane sic_top; do \
		$(call spare_report,$(BUILD_DIR)/$$level/final.def,$(BUILD_DIR)/$$level/reports/spares.tsv,$(BUILD_DIR)/$$level/reports/spare_report.txt) \
			|| fail=1; \
	done; exit $${fail:-0}

# The lane as routed must pass, and the same DEF without the cluster that
# most registers have nearest must fail on that cluster
test-spare-report:
	mkdir -p $(SPARE_TEST_DIR)
	$(call spare_report,$(LANE_DIR)/final.def,$(LANE_DIR)/reports/spares.tsv,$(SPARE_TEST_DIR)/lane.txt) > $(SPARE_TEST_DIR)/lane.log \
		|| { cat $(SPARE_TEST_DIR)/lane.log; exit 1; }
	tail -1 $(SPARE_TEST_DIR)/lane.log
	python3 tests/cases/drop_spare_cluster.py --def $(LANE_DIR)/final.def --out $(SPARE_TEST_DIR)/lane_cluster_less.def \
		> $(SPARE_TEST_DIR)/dropped_cluster.txt
	! $(call spare_report,$(SPARE_TEST_DIR)/lane_cluster_less.def,$(LANE_DIR)/reports/spares.tsv,$(SPARE_TEST_DIR)/lane_cluster_less.txt) \
		> $(SPARE_TEST_DIR)/lane_cluster_less.log
	grep "^  cluster $$(cat $(SPARE_TEST_DIR)/dropped_cluster.txt) of the plan is missing from the DEF" $(SPARE_TEST_DIR)/lane_cluster_less.log
	rm $(SPARE_TEST_DIR)/lane_cluster_less.def

# Decap, fill and diodes of each routed level, with the decap's capacitance
# Buffers, inverters and delay cells of both final layouts by the reason that
# put them in, against REFERENCE_BUILD where one is named
.PHONY: buffer-report test-buffer-report
buffer-report:
	mkdir -p $(CHECKS_DIR)
	$(foreach level,sic_lane sic_top,python3 scripts/buffer_reasons.py $(level) $(call delivered_dir,$(level))/final.def \
		$(if $(REFERENCE_BUILD),$(REFERENCE_BUILD)/$(level)/final.def) > $(CHECKS_DIR)/$(level)_buffers.txt && \
		cat $(CHECKS_DIR)/$(level)_buffers.txt &&) true

# A buffer whose name gives no reason must fail the report
test-buffer-report:
	mkdir -p $(CHECKS_DIR)
	sed '0,/^ *- rebuffer[0-9]* sg13g2_/s/^\( *\)- rebuffer\([0-9]*\) /\1- unnamed\2 /' $(LANE_DIR)/final.def > $(CHECKS_DIR)/buffer_unnamed.def
	test "$$(diff $(LANE_DIR)/final.def $(CHECKS_DIR)/buffer_unnamed.def | grep -c '^>')" = 1
	! python3 scripts/buffer_reasons.py sic_lane $(CHECKS_DIR)/buffer_unnamed.def > $(CHECKS_DIR)/buffer_unnamed.log 2>&1
	grep -E 'buffer_reasons: FAIL: .*: 1 cells with no reason, first unnamed[0-9]+ \(sg13g2_' $(CHECKS_DIR)/buffer_unnamed.log
	rm $(CHECKS_DIR)/buffer_unnamed.def

.PHONY: fill-report

fill-report: decap-cap
	for level in sic_lane sic_top; do \
		python3 scripts/fill_report.py --def $(BUILD_DIR)/$$level/final.def --lef $(KIT_CELL_LEF) \
			--capacitance $(BUILD_DIR)/decap_cap.tsv --level $$level --out $(BUILD_DIR)/$$level/reports/fill_report.txt || exit 1; \
	done

# Worst paths for the run record
#
# For each level and mode the worst setup path at the slow corner and the
# worst hold path at the fast corner, as sign-off reported them, the top's
# worst functional path beside its scan data paths, and the worst paths of
# flat timing at each corner. PATH_SOURCE names the runs in the header.
.PHONY: path-excerpts
PATH_SOURCE ?= the last make signoff in $(BUILD_DIR)
# The top's excerpts come from the delivered top's sign-off.
signoff_run_dir = $(if $(filter sic_top,$(1)),$(DELIVERED_TOP_SIGNOFF),$(SIGNOFF_DIR)/$(1))
signoff_paths = $(foreach level,sic_lane sic_top,$(foreach mode,func shift,\
	--excerpt "$(level) $(mode), setup at slow" $(call signoff_run_dir,$(level))/timing/$(mode)/$(call signoff_corner,slow)/setup.rpt max - \
	--excerpt "$(level) $(mode), hold at fast" $(call signoff_run_dir,$(level))/timing/$(mode)/$(call signoff_corner,fast)/hold.rpt min -))

path-excerpts:
	python3 scripts/path_excerpts.py --source "$(PATH_SOURCE)" $(signoff_paths) \
		--excerpt "sic_top func, setup at slow, worst path not from a scan data input" \
			$(DELIVERED_TOP_SIGNOFF)/timing/func/$(call signoff_corner,slow)/setup.rpt max '^scan_in' \
		$(foreach corner,slow typ fast,--excerpt "flat, setup at $(corner)" $(FLAT_DIR)/$(corner).paths max - \
			--excerpt "flat, hold at $(corner)" $(FLAT_DIR)/$(corner).paths min -) \
		--excerpt "flat, setup at slow, worst path not from a scan data input" $(FLAT_DIR)/slow.paths max '^scan_in' \
		> runs/worst_paths.txt.new
	mv runs/worst_paths.txt.new runs/worst_paths.txt
	grep -E '^(==|   from)' runs/worst_paths.txt

# Views for chip integration
#
# The hand-off is built from the signed-off databases as they stand, after
# make signoff, and rebuilds none of them. Every file goes in through deliver
# or written, which stop on a missing input and note where the file came from
# for the manifest.
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_SOURCES := $(BUILD_DIR)/handoff_sources.tsv
TOP_VIEWS := $(DELIVERED_TOP_DIR)/views
VIEW_CORNERS := slow typ fast
LANE_BUDGETS := constraints/sic_lane_budgets.rst
LANE_SHIFT_BUDGETS := constraints/sic_lane_shift_budgets.rst
SIGNOFF_REPORTS := $(SIGNOFF_LANE)/report.json $(DELIVERED_TOP_SIGNOFF)/report.json \
	$(SIGNOFF_DIR)/sic_lane_122m88/report.json $(SIGNOFF_DIR)/sic_top_122m88/report.json $(POWER_RUNS:%=%/report.json)
.PHONY: views-top lane-budgets

# Sign-off's name of a corner
signoff_corner = $(patsubst $(1)=%,%,$(filter $(1)=%,slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C))

# $(call deliver,SOURCE,FILE,ORIGIN) copies SOURCE into the hand-off as FILE
deliver = { test -s $(1) || { echo "handoff: $(1) is missing or empty" >&2; exit 1; }; \
	mkdir -p $(dir $(HANDOFF_DIR)/$(2)) && cp $(1) $(HANDOFF_DIR)/$(2) && echo "handoff: $(2) from $(1)" && \
	printf '%s\t%s\t%s\n' '$(2)' '$(1)' '$(3)' >> $(HANDOFF_SOURCES); }

# $(call written,FILE,ORIGIN) notes a file that a script wrote into the hand-off
written = { test -s $(HANDOFF_DIR)/$(1) || { echo "handoff: $(1) was not written" >&2; exit 1; }; \
	echo "handoff: $(1) written" && printf '%s\t-\t%s\n' '$(1)' '$(2)' >> $(HANDOFF_SOURCES); }

# $(call lane_budget_table,OUT[,LATE,GRADE]) writes the functional lane budget
# table, with the late figures from LATE at GRADE, by default flat timing's at
# 122.88 MHz
lane_budget_table = python3 scripts/lane_budgets.py --mode func --grade $(or $(3),122m88) --sdc constraints/sic_lane_func.sdc \
	--previous $(LANE_PREVIOUS_SDC) --late $(or $(2),$(FLAT_DIR)/slow.budgets.tsv) --early $(FLAT_DIR)/fast.budgets.tsv --out $(1)

# $(call shift_budget_table,OUT) writes the scan shift one from flat timing in shift
shift_budget_table = python3 scripts/lane_budgets.py --mode shift --sdc constraints/sic_lane_shift.sdc \
	--late $(FLAT_SHIFT_DIR)/slow.budgets.tsv --early $(FLAT_SHIFT_DIR)/fast.budgets.tsv --constant rst_n --out $(1)

# $(call same_table,COMMITTED,REGENERATED) fails when the committed table is out of date
same_table = diff -u $(1) $(2) || { echo "handoff: $(1) differs from the last flat run; make lane-budgets and commit it" >&2; exit 1; }

# Top views for the chip, one corner a session as for the lane. They read the
# routed top, the lanes' views and sign-off's parasitics as they stand. Only
# files that no rule makes are listed as inputs, and the lanes' views are left
# out, so that make rebuilds no layout for the views.
views-top: $(TOP_VIEWS)/sic_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/sic_top_$(corner).lib)

TOP_VIEW_INPUTS := flow/sic_top/views.tcl $(DELIVERED_TOP_DIR)/final.odb $(DELIVERED_TOP_SIGNOFF)/report.json $(TOP_FLOW)
top_view = export VIEW_CORNER=$(1) LANE_VIEWS=$(LANE_VIEWS) TOP_SPEF=$(DELIVERED_TOP_SIGNOFF)/parasitics/$(call signoff_corner,$(1)).spef; \
	$(call layout,$(DELIVERED_TOP_DIR),flow/sic_top/views.tcl,views_$(1))

$(TOP_VIEWS)/sic_top_slow.lib $(TOP_VIEWS)/sic_top_fast.lib: $(TOP_VIEWS)/sic_top_%.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,$*)

# The abstract is the same at every corner and comes with the typical view
$(TOP_VIEWS)/sic_top_typ.lib $(TOP_VIEWS)/sic_top_abstract.lef &: $(TOP_VIEW_INPUTS)
	$(call top_view,typ)

# Antenna values of the abstracts
#
# The layout tool writes each abstract as DESIGN_abstract.lef, with antenna
# values that leave out most of a pin's routed metal. scripts/antenna_lef.py
# sums each signal pin's whole routed net from the level's DEF and the LEFs of
# its masters. The top reads the lane abstract that the lane's rule wrote,
# which is left out of its inputs for the same reason as in the views above.
.PHONY: test-antenna-lef

KIT_CELL_LEF := $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
ANTENNA_LEFS := $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT_CELL_LEF) \
	$(addprefix $(KIT_REFS)/sg13g2_sram/lef/,RM_IHPSG13_1P_256x32_c2_bm_bist.lef RM_IHPSG13_2P_512x32_c2_bm_bist.lef)

# $(call antenna_lef,ABSTRACT,DEF,LEFS,LEF) writes LEF and its table LEF_antenna.tsv
antenna_lef = python3 scripts/antenna_lef.py --abstract $(1) --def $(2) $(addprefix --lef ,$(3)) \
	--out $(4) --table $(basename $(4))_antenna.tsv

$(LANE_VIEWS)/sic_lane.lef: $(LANE_VIEWS)/sic_lane_abstract.lef scripts/antenna_lef.py
	$(call antenna_lef,$<,$(LANE_DIR)/final.def,$(ANTENNA_LEFS),$@)

# desc_data[0] carries no field, so nothing in the top reads its pin.
$(TOP_VIEWS)/sic_top.lef: $(TOP_VIEWS)/sic_top_abstract.lef scripts/antenna_lef.py
	$(call antenna_lef,$<,$(DELIVERED_TOP_DIR)/final.def,$(ANTENNA_LEFS) $(LANE_VIEWS)/sic_lane.lef,$@) --unloaded 'desc_data[0]'

# The lane's sums from a copy of the cell LEF without the gate area of
# sg13g2_buf_1, and from a copy of the DEF without the net of desc_wvalid,
# must fail on the pins that they leave without a value.
ANTENNA_TESTS := $(LANE_DIR)/tests/antenna

test-antenna-lef: $(LANE_VIEWS)/sic_lane_abstract.lef
	rm -rf $(ANTENNA_TESTS) && mkdir -p $(ANTENNA_TESTS)
	sed '/^MACRO sg13g2_buf_1$$/,/^END sg13g2_buf_1$$/{/ANTENNAGATEAREA/d}' $(KIT_CELL_LEF) > $(ANTENNA_TESTS)/cells_no_buf_1_gate.lef
	! $(call antenna_lef,$<,$(LANE_DIR)/final.def,$(subst $(KIT_CELL_LEF),$(ANTENNA_TESTS)/cells_no_buf_1_gate.lef,$(ANTENNA_LEFS)),$(ANTENNA_TESTS)/no_buf_1_gate.lef) \
		2> $(ANTENNA_TESTS)/no_buf_1_gate.log
	grep -E 'FAIL: pin desc_wvalid: net desc_wvalid reaches [^ ]+/A, and sg13g2_buf_1 A has no antenna area' $(ANTENNA_TESTS)/no_buf_1_gate.log
	tail -1 $(ANTENNA_TESTS)/no_buf_1_gate.log
	sed '/^    - desc_wvalid (/,/;$$/d' $(LANE_DIR)/final.def > $(ANTENNA_TESTS)/no_desc_wvalid.def
	! $(call antenna_lef,$<,$(ANTENNA_TESTS)/no_desc_wvalid.def,$(ANTENNA_LEFS),$(ANTENNA_TESTS)/no_desc_wvalid.lef) \
		2> $(ANTENNA_TESTS)/no_desc_wvalid.log
	grep -Fx 'antenna_lef: FAIL: pin desc_wvalid: no net in the DEF' $(ANTENNA_TESTS)/no_desc_wvalid.log
	test ! -e $(ANTENNA_TESTS)/no_buf_1_gate.lef && test ! -e $(ANTENNA_TESTS)/no_desc_wvalid.lef

# The committed lane budget tables, renewed from the last flat runs
lane-budgets: $(LANE_PREVIOUS_SDC)
	$(call lane_budget_table,$(LANE_BUDGETS))
	$(call shift_budget_table,$(LANE_SHIFT_BUDGETS))

handoff: $(LANE_PREVIOUS_SDC) views-top handoff-sdc-check test-handoff-sdc-check
	rm -rf $(HANDOFF_DIR) $(HANDOFF_SOURCES)
	mkdir -p $(HANDOFF_DIR)/figures
# Lane partition
	@$(call deliver,$(LANE_DIR)/final.gds,sic_lane/sic_lane.gds,lane layout (make gds-lane))
	@$(call deliver,$(LANE_VIEWS)/sic_lane.lef,sic_lane/sic_lane.lef,lane abstract with antenna values (make views-lane))
	@$(call deliver,$(LANE_VIEWS)/sic_lane_antenna.tsv,sic_lane/sic_lane_antenna.tsv,antenna values of the lane abstract (scripts/antenna_lef.py))
	@$(foreach corner,$(VIEW_CORNERS),$(call deliver,$(LANE_VIEWS)/sic_lane_$(corner).lib,sic_lane/sic_lane_$(corner).lib,lane timing view at $(corner) (make views-lane)) &&) true
	@$(call deliver,$(LANE_DIR)/final.v,sic_lane/sic_lane.v,lane routed netlist (make gds-lane))
	@$(call deliver,$(LANE_DIR)/final.def,sic_lane/sic_lane.def,lane routed layout as DEF (make gds-lane))
	@$(foreach corner,$(VIEW_CORNERS),$(call deliver,$(SIGNOFF_LANE)/parasitics/$(call signoff_corner,$(corner)).spef,sic_lane/sic_lane_$(call signoff_corner,$(corner)).spef,lane parasitics at $(corner) (make signoff-lane)) &&) true
	@$(foreach set,$(HANDOFF_SDC_SETS),$(foreach corner,$(VIEW_CORNERS) pretree,$(call deliver,$(HANDOFF_SDC_DIR)/sic_lane_$(set)_$(corner).sdc,sic_lane/sic_lane_$(set)_$(corner).sdc,lane constraints without the helper (make handoff-sdc)) &&)) true
	$(call lane_budget_table,$(HANDOFF_DIR)/sic_lane/sic_lane_budgets.rst)
	@$(call written,sic_lane/sic_lane_budgets.rst,scripts/lane_budgets.py from the lane constraints and the last flat run (make flat-timing))
	$(call same_table,$(LANE_BUDGETS),$(HANDOFF_DIR)/sic_lane/sic_lane_budgets.rst)
	$(call shift_budget_table,$(HANDOFF_DIR)/sic_lane/sic_lane_shift_budgets.rst)
	@$(call written,sic_lane/sic_lane_shift_budgets.rst,scripts/lane_budgets.py from the lane shift constraints and flat timing in shift (make flat-timing-shift))
	$(call same_table,$(LANE_SHIFT_BUDGETS),$(HANDOFF_DIR)/sic_lane/sic_lane_shift_budgets.rst)
# Top with the lanes merged
	@$(call deliver,$(DELIVERED_TOP_DIR)/final.gds,sic_top/sic_top.gds,top layout with the lanes merged (make gds-top))
	@$(call deliver,$(TOP_VIEWS)/sic_top.lef,sic_top/sic_top.lef,top abstract with antenna values (make views-top))
	@$(call deliver,$(TOP_VIEWS)/sic_top_antenna.tsv,sic_top/sic_top_antenna.tsv,antenna values of the top abstract (scripts/antenna_lef.py))
	@$(foreach corner,$(VIEW_CORNERS),$(call deliver,$(TOP_VIEWS)/sic_top_$(corner).lib,sic_top/sic_top_$(corner).lib,top timing view at $(corner) (make views-top)) &&) true
	@$(call deliver,$(DELIVERED_TOP_DIR)/final.v,sic_top/sic_top.v,top routed netlist (make gds-top))
	@$(call deliver,$(DELIVERED_TOP_DIR)/final.def,sic_top/sic_top.def,top routed layout as DEF (make gds-top))
	@$(foreach corner,$(VIEW_CORNERS),$(call deliver,$(DELIVERED_TOP_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef,sic_top/sic_top_$(call signoff_corner,$(corner)).spef,top parasitics at $(corner) (make signoff-top)) &&) true
	@$(foreach set,$(HANDOFF_SDC_SETS),$(foreach corner,$(VIEW_CORNERS) pretree,$(call deliver,$(HANDOFF_SDC_DIR)/sic_top_$(set)_$(corner).sdc,sic_top/sic_top_$(set)_$(corner).sdc,top constraints without the helper (make handoff-sdc)) &&)) true
	@$(call deliver,$(HANDOFF_SDC_CHECKS)/summary.txt,figures/handoff_sdc_check.txt,hand-off constraints against the project constraints (make handoff-sdc-check))
# Flat timing, power and the idle figure
	@$(foreach corner,slow typ fast,$(call deliver,$(FLAT_DIR)/$(corner).figures,figures/flat_$(corner).figures,flat timing at $(corner) (make flat-timing)) && \
		$(call deliver,$(FLAT_DIR)/$(corner).budgets.tsv,figures/flat_$(corner)_budgets.tsv,lane port delays at $(corner) (make flat-timing)) &&) true
	@$(call deliver,$(FLAT_115M2_DIR)/slow.figures,figures/flat_115m2_slow.figures,flat timing at slow at 115.2 MHz (make flat-timing-115m2))
	@$(foreach corner,slow fast,$(call deliver,$(FLAT_SHIFT_DIR)/$(corner).figures,figures/flat_shift_$(corner).figures,flat timing in shift at $(corner) (make flat-timing-shift)) &&) true
	python3 scripts/power_figures.py $(foreach run,$(POWER_RUNS),$(notdir $(run))=$(run)/report.json) > $(HANDOFF_DIR)/figures/power_runs.txt
	@$(call written,figures/power_runs.txt,scripts/power_figures.py from the power runs (make power-runs))
# An idle ratio over its limit still goes in, where its FAIL line shows it;
# only a report that cannot be read stops the hand-off.
	@$(foreach grade,$(GRADES),$(call idle_ratio,$(grade)) > $(HANDOFF_DIR)/figures/idle_ratio_$(grade).txt \
		|| grep -q '^FIGURE idle_ratio_pct ' $(HANDOFF_DIR)/figures/idle_ratio_$(grade).txt \
		|| { cat $(HANDOFF_DIR)/figures/idle_ratio_$(grade).txt; exit 1; }; \
		$(call written,figures/idle_ratio_$(grade).txt,scripts/idle_ratio.py from the power runs of the $(grade) grade (make idle-ratio));) true
# Integration notes and manifest
	@$(call deliver,doc/integration.rst,integration.rst,integration notes)
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF_DIR) --sources $(HANDOFF_SOURCES) $(addprefix --report ,$(SIGNOFF_REPORTS))
	cd $(HANDOFF_DIR) && find . -type f -printf '%12s  %P\n' | sort -k 2

# Hand-off constraints that load without the constraint helper
#
# One file per level, mode and corner with every port delay counted from the
# reference pin that the helper chose, and one per level and mode against the
# ideal clock for timing before the chip's tree. The functional files come in
# each speed grade (LEVEL_func_GRADE_CORNER.sdc), and the shift files, whose
# clock is the same in both, once (LEVEL_shift_CORNER.sdc). They are written
# from the signed-off build as it stands and rebuild none of it.
.PHONY: handoff-sdc handoff-sdc-check test-handoff-sdc-check

# Sign-off's own timer, because the layout tool resolves other reference pins
# (tools/README.rst)
OPENROAD = openroad -threads $(THREADS) -no_splash -exit

HANDOFF_SDC_DIR := $(BUILD_DIR)/handoff_sdc
HANDOFF_SDC_CHECKS := $(HANDOFF_SDC_DIR)/checks
HANDOFF_SDC_TESTS := $(BUILD_DIR)/handoff_sdc_tests
HANDOFF_SDC_LEVELS := sic_lane sic_top
HANDOFF_SDC_GRADES := $(GRADES)
# Each set of files is one mode at one grade, and gives the files their names
HANDOFF_SDC_SETS := $(HANDOFF_SDC_GRADES:%=func_%) shift
handoff_sdc_mode = $(word 1,$(subst _, ,$(1)))
handoff_sdc_grade = $(word 2,$(subst _, ,$(1)))
# Two cases for each level, set and corner (the corner's file and the ideal clock file)
HANDOFF_SDC_CASES := $(words $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach set,$(HANDOFF_SDC_SETS),$(foreach corner,$(VIEW_CORNERS),built ideal))))
# The layout and sign-off folders of the level that the hand-off delivers
delivered_dir = $(if $(filter sic_top,$(1)),$(DELIVERED_TOP_DIR),$(BUILD_DIR)/$(1))
delivered_signoff = $(if $(filter sic_top,$(1)),$(DELIVERED_TOP_SIGNOFF),$(SIGNOFF_DIR)/$(1))

# $(call handoff_sdc_env,LEVEL,SET,CORNER) is the session's level, mode, grade and corner.
# Shift sessions get an empty SIC_GRADE, so that their files and reports name no grade.
handoff_sdc_env = LEVEL=$(1) MODE=$(call handoff_sdc_mode,$(2)) SIC_GRADE=$(call handoff_sdc_grade,$(2)) CORNER=$(3)

# $(call handoff_sdc_write,LEVEL,SET,CORNER,FOLDER) writes FOLDER/LEVEL_SET_CORNER.sdc, and with CORNER pretree the ideal clock file
handoff_sdc_write = $(call handoff_sdc_env,$(1),$(2),$(3)) LAYOUT=$(call delivered_dir,$(1))/final.def \
	SPEF=$(call delivered_signoff,$(1))/parasitics/$(call signoff_corner,$(3)).spef LANE_VIEWS=$(LANE_VIEWS) OUT_DIR=$(4) \
	$(OPENROAD) scripts/handoff_sdc.tcl > $(4)/logs/$(1)_$(2)_$(3).log 2>&1 && test -s $(4)/$(1)_$(2)_$(3).sdc \
	|| { tail -20 $(4)/logs/$(1)_$(2)_$(3).log; exit 1; }

# $(call handoff_sdc_session,LEVEL,SET,CORNER,SDC,TREE,REPORT) times SDC on the hand-off netlist and sets failed if the session fails
handoff_sdc_session = $(call handoff_sdc_env,$(1),$(2),$(3)) SDC=$(4) TREE=$(5) NETLIST=$(call delivered_dir,$(1))/final.v \
	SPEF=$(call delivered_signoff,$(1))/parasitics/$(call signoff_corner,$(3)).spef LANE_VIEWS=$(LANE_VIEWS) REPORT=$(6).tsv \
	$(OPENROAD) scripts/handoff_sdc_check.tcl > $(6).log 2>&1 || { tail -20 $(6).log; failed=1; }

# $(call handoff_sdc_case,LEVEL,SET,CORNER,HANDOFF_SDC,TREE,NAME) compares the project's SDC at the set's grade
# with a hand-off SDC, and counts the case in cases and, if it fails, in failures
handoff_sdc_case = failed=0; \
	$(call handoff_sdc_session,$(1),$(2),$(3),constraints/$(1)_$(call handoff_sdc_mode,$(2)).sdc,$(5),$(HANDOFF_SDC_CHECKS)/$(6)_project); \
	$(call handoff_sdc_session,$(1),$(2),$(3),$(4),$(5),$(HANDOFF_SDC_CHECKS)/$(6)_handoff); \
	python3 scripts/handoff_sdc_compare.py --project $(HANDOFF_SDC_CHECKS)/$(6)_project.tsv \
		--handoff $(HANDOFF_SDC_CHECKS)/$(6)_handoff.tsv >> $(HANDOFF_SDC_CHECKS)/summary.txt || failed=1; \
	cases=$$((cases + 1)); failures=$$((failures + failed));

# The ideal clock files take the mean arrivals from the files of the three corners, so those come first.
handoff-sdc:
	rm -rf $(HANDOFF_SDC_DIR)
	mkdir -p $(HANDOFF_SDC_DIR)/logs
	@$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach set,$(HANDOFF_SDC_SETS),$(foreach corner,$(VIEW_CORNERS) pretree,\
		echo "handoff-sdc: $(level)_$(set)_$(corner).sdc" && $(call handoff_sdc_write,$(level),$(set),$(corner),$(HANDOFF_SDC_DIR)) &&))) true
	grep -h '^FIGURE' $(HANDOFF_SDC_DIR)/logs/*.log

# Every hand-off SDC against the project's own at the same grade, in sessions
# of their own on the hand-off netlist: each corner's file after the tree, and
# the ideal clock file at every corner before it. Both sessions of a case must
# read the same clock periods, and every port group must agree within 1 ps.
# The summary ends with the number of cases run and failed.
handoff-sdc-check: handoff-sdc
	rm -rf $(HANDOFF_SDC_CHECKS)
	mkdir -p $(HANDOFF_SDC_CHECKS)
	@cases=0; failures=0; \
	$(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach set,$(HANDOFF_SDC_SETS),$(foreach corner,$(VIEW_CORNERS),\
		echo "handoff-sdc-check: $(level) $(set) $(corner)"; \
		$(call handoff_sdc_case,$(level),$(set),$(corner),$(HANDOFF_SDC_DIR)/$(level)_$(set)_$(corner).sdc,built,$(level)_$(set)_$(corner)) \
		$(call handoff_sdc_case,$(level),$(set),$(corner),$(HANDOFF_SDC_DIR)/$(level)_$(set)_pretree.sdc,ideal,$(level)_$(set)_pretree_$(corner))))) \
	echo "handoff-sdc-check: $$cases of $(HANDOFF_SDC_CASES) cases run, $$failures failed" >> $(HANDOFF_SDC_CHECKS)/summary.txt; \
	cat $(HANDOFF_SDC_CHECKS)/summary.txt; \
	test $$cases = $(HANDOFF_SDC_CASES) && test $$failures = 0

# The same check on a lane file of the 122.88 MHz grade whose desc_wvalid late
# input delay is raised by 0.1 ns must fail, and so must reports whose clock
# periods differ. The comparison must also fail on a missing group, an
# unparsed slack, a session that did not finish or left no report, a hand-off
# session that loaded the helper, and a report without a constrained path.
test-handoff-sdc-check:
	rm -rf $(HANDOFF_SDC_TESTS)
	mkdir -p $(HANDOFF_SDC_TESTS)/logs
	$(call handoff_sdc_write,sic_lane,func_122m88,slow,$(HANDOFF_SDC_TESTS))
	grep -Fx '# 122.88 MHz grade (122m88), core clock period 8.138 ns.' $(HANDOFF_SDC_TESTS)/sic_lane_func_122m88_slow.sdc
	awk '/^set_input_delay .* -max .*\[get_ports \{desc_wvalid\}\]$$/ { $$2 = sprintf("%.4f", $$2 + 0.1) } { print }' \
		$(HANDOFF_SDC_TESTS)/sic_lane_func_122m88_slow.sdc > $(HANDOFF_SDC_TESTS)/late_input.sdc
	test "$$(diff $(HANDOFF_SDC_TESTS)/sic_lane_func_122m88_slow.sdc $(HANDOFF_SDC_TESTS)/late_input.sdc | grep -c '^>')" = 1
	failed=0; \
	$(call handoff_sdc_session,sic_lane,func_122m88,slow,constraints/sic_lane_func.sdc,built,$(HANDOFF_SDC_TESTS)/project); \
	$(call handoff_sdc_session,sic_lane,func_122m88,slow,$(HANDOFF_SDC_TESTS)/sic_lane_func_122m88_slow.sdc,built,$(HANDOFF_SDC_TESTS)/handoff); \
	$(call handoff_sdc_session,sic_lane,func_122m88,slow,$(HANDOFF_SDC_TESTS)/late_input.sdc,built,$(HANDOFF_SDC_TESTS)/late_input); \
	exit $$failed
	python3 scripts/handoff_sdc_compare.py --project $(HANDOFF_SDC_TESTS)/project.tsv --handoff $(HANDOFF_SDC_TESTS)/handoff.tsv
	! python3 scripts/handoff_sdc_compare.py --project $(HANDOFF_SDC_TESTS)/project.tsv --handoff $(HANDOFF_SDC_TESTS)/late_input.tsv \
		2> $(HANDOFF_SDC_TESTS)/late_input.compare
	grep -E 'desc_wvalid input setup: .* 100\.0 ps apart' $(HANDOFF_SDC_TESTS)/late_input.compare
	awk -F '\t' -v OFS='\t' '$$1 == "clocks" { sub(/core_clk [0-9.]+/, "core_clk 8.6800", $$2) } { print }' \
		$(HANDOFF_SDC_TESTS)/handoff.tsv > $(HANDOFF_SDC_TESTS)/other_period.tsv
	! python3 scripts/handoff_sdc_compare.py --project $(HANDOFF_SDC_TESTS)/project.tsv --handoff $(HANDOFF_SDC_TESTS)/other_period.tsv \
		2> $(HANDOFF_SDC_TESTS)/other_period.compare
	grep 'the clock periods differ: core_clk 8.1380 under' $(HANDOFF_SDC_TESTS)/other_period.compare
	awk -F '\t' -v OFS='\t' '$$1 == "desc_wvalid" { next } $$1 == "groups" { $$2 = $$2 - 1 } { print }' \
		$(HANDOFF_SDC_TESTS)/handoff.tsv > $(HANDOFF_SDC_TESTS)/no_group.tsv
	! python3 scripts/handoff_sdc_compare.py --project $(HANDOFF_SDC_TESTS)/project.tsv --handoff $(HANDOFF_SDC_TESTS)/no_group.tsv \
		2> $(HANDOFF_SDC_TESTS)/no_group.compare
	grep 'desc_wvalid: missing under the hand-off SDC' $(HANDOFF_SDC_TESTS)/no_group.compare
	awk -F '\t' -v OFS='\t' '$$1 == "desc_wvalid" { $$4 = "n/a" } { print }' \
		$(HANDOFF_SDC_TESTS)/handoff.tsv > $(HANDOFF_SDC_TESTS)/unparsed.tsv
	! python3 scripts/handoff_sdc_compare.py --project $(HANDOFF_SDC_TESTS)/project.tsv --handoff $(HANDOFF_SDC_TESTS)/unparsed.tsv \
		2> $(HANDOFF_SDC_TESTS)/unparsed.compare
	grep 'unparsed setup slack: n/a' $(HANDOFF_SDC_TESTS)/unparsed.compare
	head -n -1 $(HANDOFF_SDC_TESTS)/handoff.tsv > $(HANDOFF_SDC_TESTS)/unfinished.tsv
	! python3 scripts/handoff_sdc_compare.py --project $(HANDOFF_SDC_TESTS)/project.tsv --handoff $(HANDOFF_SDC_TESTS)/unfinished.tsv \
		2> $(HANDOFF_SDC_TESTS)/unfinished.compare
	grep 'session did not finish' $(HANDOFF_SDC_TESTS)/unfinished.compare
	! python3 scripts/handoff_sdc_compare.py --project $(HANDOFF_SDC_TESTS)/project.tsv --handoff $(HANDOFF_SDC_TESTS)/absent.tsv \
		2> $(HANDOFF_SDC_TESTS)/absent.compare
	grep 'missing, so its session failed' $(HANDOFF_SDC_TESTS)/absent.compare
	! python3 scripts/handoff_sdc_compare.py --project $(HANDOFF_SDC_TESTS)/project.tsv --handoff $(HANDOFF_SDC_TESTS)/project.tsv \
		2> $(HANDOFF_SDC_TESTS)/helper.compare
	grep 'the helper is sourced, not none' $(HANDOFF_SDC_TESTS)/helper.compare
	awk -F '\t' -v OFS='\t' '$$2 == "input" || $$2 == "output" { $$4 = "none"; $$5 = "none" } { print }' \
		$(HANDOFF_SDC_TESTS)/handoff.tsv > $(HANDOFF_SDC_TESTS)/unconstrained.tsv
	! python3 scripts/handoff_sdc_compare.py --project $(HANDOFF_SDC_TESTS)/project.tsv --handoff $(HANDOFF_SDC_TESTS)/unconstrained.tsv \
		2> $(HANDOFF_SDC_TESTS)/unconstrained.compare
	grep 'no port group has a constrained path' $(HANDOFF_SDC_TESTS)/unconstrained.compare
