# Lane partition: hardened once, placed four times by the top
include = "signoff/sic_lane.limits.toml"
design = "designs/sic_lane.json"
patience = 3

# The power run: the sustained workload by default; the idle figure comes
# from the same check with -D power_run=idle
[vars]
power_run = "workload"

[files]
synth = "build/sic_lane/synth.v"
def = "build/sic_lane/final.def"
gds = "build/sic_lane/final.gds"

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# The lane is tested where it stands, so the top's bench needs the banks too
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/sic_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_lane_shift.sdc"]

# Lane port budgets, first set: the top's port registers sit across the
# boundary, so both sides get about a quarter of the period of wire and
# logic. The early input bound allows for the gated lane branch arriving
# later than the top's ungated one.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.55, 2.0]
output_ns = [0.0, 2.0]
against = "mean"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.55, 10.0]
output_ns = [0.0, 10.0]
against = "mean"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 15.0

[[inserted]]
ports = ["scan_en", "scan_in", "scan_out"]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Power over the run's measured interval, as the bench reports it
[power]
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"
