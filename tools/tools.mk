# Command lines of the synthesis, layout, simulation and equivalence tools.
# The Makefile speaks of SYNTH, PNR, SIM and EQUIV only; see tools/README.rst.

THREADS ?= 8

# Synthesis: $(SYNTH) top=NAME out=DIR sdc=FILE [clock_gate=CELL] RTL_FILES
SYNTH = gatesyn tools/synth.tcl threads=$(THREADS)

# Layout: $(PNR) SCRIPT, with RESULTS_DIR and REPORTS_DIR in the environment
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Simulation: $(SIM) -f FILES.f --top BENCH --seed N
SIM = poppy sim

# A short bench of the project's own checks, which exits 1 on a failed check
# $(call SIMULATE,FILE_LIST,BENCH,LOG,PLUSARGS)
# Path delays and timing checks are off. The kit's SRAM models then run at
# zero delay like the RTL, and a netlist runs from unknown register values.
SIMULATE = $(SIM) -f $(1) --top $(2) --seed 1 --timescale 1ns/1ps -nospecify --threads 4 --build-threads 4 $(4) > $(3) 2>&1

# Equivalence of a layout netlist with the RTL
# $(call EQUIV,WORK_DIR,TOP,NETLIST,SYNTH_STAGES,LIBERTY_FILES,CLOCKS,CONSTANTS,RTL_FILES)
# The scan outputs come off the reference, as they come off the netlist, and
# CONSTANTS holds the scan controls, such as {scan_en: 0}. The checker refuses
# a path through a symbolic link, so it runs in the real folder with its
# inputs one folder below. An X that the RTL assigns is a don't-care, as in
# sign-off's own comparison; with X held free the lane's proof stayed open.
comma := ,
empty :=
space := $(empty) $(empty)
equiv_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

define EQUIV
rm -rf $(1) && mkdir -p $(1)/in
gatesyn ref --top $(2) $(addprefix --lib ,$(5)) --remove-port scan_out --findings $(1)/in/ref.findings \
	-o $(1)/in/ref.v $(8) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
cp $(3) $(1)/in/net.v
cp -r $(4) $(1)/in/stages
printf '%s\n' \
	"input_paths:" \
	"  - ['in/ref.v', 'in/ref.v.boxes']" \
	"  - ['in/net.v', 'in/ref.v.boxes']" \
	"verilog_design1_top: '$(2)'" \
	"verilog_design2_top: '$(2)'" \
	"liberty_files: $(call equiv_list,$(5))" \
	"mode: replace" \
	"golden_x: dont_care" \
	"coarse_cells: true" \
	"clock: $(call equiv_list,$(6))" \
	$(if $(word 2,$(6)),"control_rule: off") \
	"constants: $(7)" \
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: 900" \
	"report_json: 'report.json'" \
	> $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
grep Verdict $(1)/eqcheck.log
endef
