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
