# Release 1.3: the clip flag and revision 02, as a metal-only ECO of the top
#
# The release 1.2 RTL, bench and design list stay as they are, so make still
# rebuilds the 1.2 base. eco/ holds the change as patches: eco-sources applies
# them to a copy under $(ECO_SRC), whose design list names the patched files.
# The ECO stage starts from the base top's final database.

ECO_SRC := $(BUILD_DIR)/eco/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch) eco/design.patch
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_DIR := $(BUILD_DIR)/sic_top_eco
# The patched design list is read when a recipe runs, after eco-sources
eco_rtl = $$(python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f not in sys.argv[2:]))' $(ECO_DESIGN) $(filter-out rtl/sic_pkg.sv,$(LANE_RTL)))

.PHONY: eco-sources synth-eco function-eco

eco-sources: $(ECO_DESIGN)

# The copy's design list names build/eco/src, so the folder must be build
$(ECO_DESIGN): $(ECO_PATCHES) design.json $(wildcard rtl/*.sv tb/*.sv)
	test "$(BUILD_DIR)" = build || { echo "eco-sources: the patched design list names build/eco/src"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl tb design.json $(ECO_SRC)/
	for p in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$p || exit 1; done

# The patched RTL, synthesized as the base was: the reference of the ECO
synth-eco: $(ECO_DIR)/synth.v
$(ECO_DIR)/synth.v: $(ECO_DESIGN) $(TOP_SDC) tools/synth.tcl $(TOP_LANE_LEF) $(TOP_LANE_VIEWS)/sic_lane_slow.lib
	mkdir -p $(ECO_DIR)/logs
	$(SYNTH) top=sic_top out=$(ECO_DIR) sdc=constraints/sic_top_func.sdc \
		extra_lib=$(TOP_LANE_VIEWS)/sic_lane_slow.lib extra_lef=$(TOP_LANE_LEF) $(eco_rtl) \
		> $(ECO_DIR)/logs/synth.log 2>&1 || { tail -40 $(ECO_DIR)/logs/synth.log; exit 1; }

# Lock, design list, the patched bench, its coverage and mutants
function-eco: $(ECO_DESIGN)
	$(SIGNOFF) run signoff/sic_top_eco.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/function_eco

# Nets of the base top that the change taps, found by function in its routed
# netlist, and the ECO stage on its final database
.PHONY: eco-nets eco-plan eco-stage gds-eco signoff-eco

KIT_TYPICAL_CELLS := $(KIT_REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_FLOW := flow/sic_top_eco/eco.tcl $(TOP_FLOW)
KIT_CELL_LEF ?= $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
eco_layout = export BASE_DB=$(TOP_DIR)/final.odb ECO_NETS=$(ECO_DIR)/eco_nets.tsv LANE_VIEWS=$(LANE_VIEWS)

eco-nets: $(ECO_DIR)/eco_nets.tsv
$(ECO_DIR)/eco_nets.tsv: scripts/eco_nets.py scripts/netlist_sim.py $(TOP_DIR)/final.gds
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_nets.py $(TOP_DIR)/final.v $(KIT_TYPICAL_CELLS) $@

# The stage's edits alone, timed on placement estimates of every net, for the plan
eco-plan: $(ECO_DIR)/eco_nets.tsv
	$(eco_layout) ECO_PLAN_ONLY=1; $(call layout,$(ECO_DIR)/plan,flow/sic_top_eco/eco.tcl,eco_plan)
	grep '^eco:' $(ECO_DIR)/plan/logs/eco_plan.log

# The edits, with the touched nets' wires destroyed
eco-stage: $(ECO_DIR)/eco.odb
$(ECO_DIR)/eco_edit.def: $(ECO_FLOW) $(ECO_DIR)/eco_nets.tsv $(TOP_DIR)/final.gds
	$(eco_layout); $(call layout,$(ECO_DIR),$<,eco)
	grep '^eco:' $(ECO_DIR)/logs/eco.log

# Every other routed net held as special wiring, but those whose wires lie
# over a pin that the edits connect
$(ECO_DIR)/eco_held.def: $(ECO_DIR)/eco_edit.def scripts/def_held_nets.py
	python3 scripts/def_held_nets.py hold --def $< --tech-lef $(KIT_REFS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
		--cell-lef $(KIT_CELL_LEF) --route $(ECO_DIR)/eco_route_nets.txt --edits $(ECO_DIR)/reports/eco_edits.tsv \
		--margin 0 --out $@ --routed-list $(ECO_DIR)/eco_routed_nets.txt

# The routes of the nets left, spliced into the edited layout
$(ECO_DIR)/eco_routed.def: flow/sic_top_eco/route.tcl $(ECO_DIR)/eco_held.def $(TOP_FLOW)
	export LANE_VIEWS=$(LANE_VIEWS) HELD_DEF=$(ECO_DIR)/eco_held.def ROUTED_DEF=$@; $(call layout,$(ECO_DIR),$<,route)
	grep '^eco:' $(ECO_DIR)/logs/route.log

$(ECO_DIR)/eco.def: $(ECO_DIR)/eco_routed.def scripts/def_held_nets.py
	python3 scripts/def_held_nets.py splice --def $(ECO_DIR)/eco_edit.def --routed $< \
		--route $(ECO_DIR)/eco_routed_nets.txt --out $@

$(ECO_DIR)/eco.odb: flow/sic_top_eco/load.tcl $(ECO_DIR)/eco.def $(TOP_FLOW)
	export LANE_VIEWS=$(LANE_VIEWS) ECO_DEF=$(ECO_DIR)/eco.def; $(call layout,$(ECO_DIR),$<,load)

# Final database, netlist, parasitics and GDS as for the base top
gds-eco: $(ECO_DIR)/final.gds
$(ECO_DIR)/final.gds: flow/sic_top/finish.tcl $(ECO_DIR)/eco.odb $(TOP_FLOW) $(LANE_VIEWS)/sic_lane_typ.lib $(LANE_DIR)/final.gds
	export LANE_VIEWS=$(LANE_VIEWS) LANE_GDS=$(LANE_DIR)/final.gds; $(call layout,$(ECO_DIR),$<,finish)

# Sign-off of the ECO'd top, after the lane's
signoff-eco: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v signoff-lane
	$(SIGNOFF) run signoff/sic_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

# What CI runs of the change: lock, design list and the patched bench
.PHONY: ci-eco
ci-eco: $(ECO_DESIGN) sticky-clip test-sticky-clip
	$(SIGNOFF) run signoff/sic_top_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/ci_eco

# Picture of the top with the wires of every net that the ECO connected
.PHONY: eco-picture
eco-picture: $(ECO_DIR)/final.gds
	awk -F '\t' 'NR > 1 && $$1 != "tie_net_removed" { print $$3 }' $(ECO_DIR)/reports/eco_edits.tsv | sort -u > $(ECO_DIR)/reports/eco_picture_nets.txt
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_DIR)/final.def $(ECO_DIR)/reports/eco_picture_nets.txt $(ECO_DIR)/reports/eco_nets.png \
		$(LANE_VIEWS)/sic_lane.lef $(KIT_REFS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# STICKY.clip's latency and set-wins priority in exact core cycles, on the
# patched register block alone; the top's bench sees them only across the
# APB synchronizer
.PHONY: sticky-clip test-sticky-clip
STICKY_CLIP_FILES = rtl/sic_pkg.sv rtl/sync_bit.sv $(ECO_SRC)/rtl/sic_regs.sv tests/sticky_clip_tb.sv

sticky-clip: $(ECO_DESIGN)
	$(call own_check,sticky_clip,sticky_clip_tb,$(STICKY_CLIP_FILES))

# The same with a clear that wins over a set in the same cycle
test-sticky-clip: $(ECO_DESIGN)
	$(call patched,$(ECO_SRC)/rtl/sic_regs.sv,tests/cases/sticky_clip_clear_wins.patch,$(CHECKS_DIR)/sticky_clip_bad)
	$(call own_check_fails,sticky_clip_bad,sticky_clip_tb,$(subst $(ECO_SRC)/rtl/sic_regs.sv,$(CHECKS_DIR)/sticky_clip_bad/sic_regs.sv,$(STICKY_CLIP_FILES)),,set against clear)
