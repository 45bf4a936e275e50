--- a/design.json
+++ b/design.json
@@ -17,13 +17,13 @@
   "rtl/clock_gate.sv",
   "rtl/reset_sync.sv",
   "rtl/sic_apb_slave.sv",
-  "rtl/sic_bank.sv",
-  "rtl/sic_datapath.sv",
+  "build/eco/src/rtl/sic_bank.sv",
+  "build/eco/src/rtl/sic_datapath.sv",
   "rtl/sic_desc_port.sv",
   "rtl/sic_lane_gate.sv",
   "rtl/sic_lane_queue.sv",
   "rtl/sic_llr_port.sv",
-  "rtl/sic_regs.sv",
+  "build/eco/src/rtl/sic_regs.sv",
   "rtl/sic_res_read.sv",
   "rtl/sic_sched.sv",
   "rtl/sic_sched_lane.sv",
@@ -32,7 +32,7 @@
   "rtl/sic_stream_beat.sv",
   "rtl/sic_stream_fifo.sv",
   "rtl/sic_stream_out.sv",
-  "rtl/sic_top.sv",
+  "build/eco/src/rtl/sic_top.sv",
   "rtl/sic_xbar_arbiter.sv",
   "rtl/sram_2p_512x32.sv",
   "rtl/sync_bit.sv"
@@ -65,10 +65,10 @@
  "bench": {
   "top": "sic_top_tb",
   "files": [
-   "tb/sic_ref_pkg.sv",
-   "tb/sic_top_if.sv",
-   "tb/sic_bench_pkg.sv",
-   "tb/sic_top_tb.sv"
+   "build/eco/src/tb/sic_ref_pkg.sv",
+   "build/eco/src/tb/sic_top_if.sv",
+   "build/eco/src/tb/sic_bench_pkg.sv",
+   "build/eco/src/tb/sic_top_tb.sv"
   ],
   "inc": [],
   "data": [],
@@ -77,11 +77,11 @@
    "+test=smoke,bounds",
    "+test=windows",
    "+test=order,params",
-   "+test=tail",
+   "+test=tail,sticky",
    "+test=rate",
    "+test=gate,credits",
    "+test=resets,inflight",
-   "+test=saturate",
+   "+test=saturate,clip",
    "+test=backpressure",
    "+test=workload",
    "+test=idle",
@@ -90,7 +90,7 @@
   "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
- "model": "tb/sic_ref_pkg.sv",
+ "model": "build/eco/src/tb/sic_ref_pkg.sv",
  "macros": [
   "RM_IHPSG13_2P_512x32_c2_bm_bist",
   "RM_IHPSG13_1P_256x32_c2_bm_bist",
