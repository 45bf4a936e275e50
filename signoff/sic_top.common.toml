# Top level, both speed grades: the implementation's part, which
# signoff/sic_top.toml (115.2 MHz) and signoff/sic_top_122m88.toml
# (122.88 MHz) include beside their grade's limits. One layout serves both.
patience = 4

# The lane's views: those of the routed lane, or its early views from
# placement (-D lane_views=build/sic_lane/early_views). The power run is the
# sustained workload; the idle figure comes from -D power_run=idle. Each lane
# counts with the power of the lane run that lane_report names, which each
# grade's configuration sets to its own lane run.
[vars]
lane_views = "build/sic_lane/views"
power_run = "workload"

[files]
synth = "build/sic_top/synth.v"
def = "build/sic_top/final.def"
gds = "build/sic_top/final.gds"

# Chip integration holds release 1.3's top, so its outline, its pins and the
# TopMetal2 supply straps with their TopVia2 vias must not change. The start
# is that top's interface, written from its final layout into the committed
# DEF that the floorplan also reads; everything below TopVia2 may change.
[frozen]
start = "flow/sic_top/released_interface.def"
keep = ["pins", "outline"]
layers = ["TopVia2", "TopMetal2"]
reason = "release 1.4 is a full-layer revision of the top inside the chip interface of release 1.3"

# The same interface with one pin moved must fail the pin comparison
[[fault]]
patch = "tests/faults/moved_pin.patch"
fails = "frozen:pins"

# The top's DRC runs the kit's main rules: its extra rules run on one core
# and a release over 10,000 cells leaves them out too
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

[[inserted]]
ports = ["scan_en", "scan_in", "scan_out"]
hold = { scan_en = 0, scan_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; scan_mode only opens the clock gates and bypasses the reset synchronizers for test, so functional runs hold it low"

# Clock-domain crossings of the APB slave
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through their own synchronizer; the core reset port also clears the first stage of the acknowledge's synchronizer on apb_clk directly, whose release needs no timing because the second stage takes that stage's output as it takes any synchronizer input"

# Power over the run's measured interval, as the bench reports it
[power]
workload = "test=$power_run"
from_ns = "${power_run}_start_ns"
to_ns = "${power_run}_end_ns"

# The APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req", "u_regs.apb_ack"]
reason = "the APB request and its acknowledge cross as a four-phase handshake, each through a two-flop synchronizer; the core reset port, one of the design's resets, also clears the first stage of the acknowledge's synchronizer at any moment, so the second stage alone synchronizes that fall and has one apb_clk cycle to settle before the slave's state takes it"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write", "u_apb.req_addr", "u_apb.req_wdata"]
to = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "direction, address and data are held while the request is up, and the core takes them only once the synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_slverr", "u_regs.apb_rdata"]
to = ["u_apb.apb_slverr", "u_apb.apb_rdata"]
reason = "the response is written only in the cycle that raises the acknowledge of a served request and is held until the next served request, which the APB side raises only after it has taken this one; a request still up after a core reset is never answered and leaves the response as it is, and the APB side takes the response only on a synchronized acknowledge seen while it sees the core out of reset"

# Bit 0 of a descriptor is ignored, as the interface specifies
[[allow]]
what = "unread_input"
names = ["desc_data[0]"]
reason = "bit 0 of the descriptor word carries no field"
