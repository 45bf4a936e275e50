# Watzmann-SIC top level, release 1.3: the clip flag and revision 02 as a
# metal-only ECO of the release 1.2 top. The same locked limits and the same
# modes, crossings and lane views as signoff/sic_top.toml; the design list,
# the synthesized netlist and the layout are the ECO's.
include = "signoff/sic_top.limits.toml"
design = "build/eco/src/design.json"
patience = 4

[vars]
lane_views = "build/sic_lane/views"
power_run = "workload"
lane_report = "build/signoff/sic_lane/report.json"
layout = "build/sic_top_eco"

[files]
synth = "build/sic_top_eco/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Only the metal and via layers up to TopMetal1, the router's, may change:
# the cells, their places, fill, decap and diodes stay as the release 1.2
# top's final layout has them (read from its DEF, since sign-off's reader
# takes an older database schema), and so do the TopMetal2 supply straps
# and their vias, which the check lists as the layers held
[frozen]
start = "build/sic_top/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia2", "TopMetal2"]

# The ECO's own targets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 144 nets that the stage touches and the 9 whose wires lie over a pin
# that it connects, as the ECO plan counts them; every other wire is held
[[goal]]
figure = "nets_rerouted"
max = 153

[decks]
extra_rules = false

[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "sic_lane"
lef = "$lane_views/sic_lane.lef"
gds = "build/sic_lane/final.gds"
lib = { slow = "$lane_views/sic_lane_slow.lib", typical = "$lane_views/sic_lane_typ.lib", fast = "$lane_views/sic_lane_fast.lib" }
report = "$lane_report"

[[mode]]
name = "func"
sdc = ["constraints/sic_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sic_top_shift.sdc"]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 4.34]
output_ns = [0.0, 4.34]

[[inserted]]
ports = ["scan_en", "scan_in", "scan_out"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; scan_mode only opens the clock gates and bypasses the reset synchronizers for test, so functional runs hold it low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through their own synchronizer"

[power]
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.apb_ack"]
reason = "the APB request and its acknowledge cross as a four-phase handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
to = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "direction, address and data are held while the request is up, and the core takes them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_slverr", "u_regs.apb_rdata"]
to = ["u_apb.apb_slverr", "u_apb.apb_rdata"]
reason = "the response is set before the acknowledge rises and held until the request falls, and the APB side takes it on the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["desc_data[0]"]
reason = "bit 0 of the descriptor word carries no field"
