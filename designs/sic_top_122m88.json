{
 "top": "sic_top",
 "files": [
  "rtl/sic_pkg.sv",
  "rtl/sram_sp_256x32.sv",
  "rtl/sic_lane_params.sv",
  "rtl/sic_lane_tanh_table.sv",
  "rtl/sic_lane_mapper.sv",
  "rtl/sic_lane_symbol_bank.sv",
  "rtl/sic_lane_pass_control.sv",
  "rtl/sic_lane_chip_gen.sv",
  "rtl/sic_lane_shaper.sv",
  "rtl/sic_lane_sine_table.sv",
  "rtl/sic_lane_rotator.sv",
  "rtl/sic_lane_output.sv",
  "rtl/sic_lane.sv",
  "rtl/clock_gate.sv",
  "rtl/reset_sync.sv",
  "rtl/sic_apb_slave.sv",
  "rtl/sic_bank.sv",
  "rtl/sic_datapath.sv",
  "rtl/sic_desc_port.sv",
  "rtl/sic_lane_gate.sv",
  "rtl/sic_lane_queue.sv",
  "rtl/sic_llr_port.sv",
  "rtl/sic_regs.sv",
  "rtl/sic_res_read.sv",
  "rtl/sic_sched.sv",
  "rtl/sic_sched_lane.sv",
  "rtl/sic_seg_load.sv",
  "rtl/sic_seg_unload.sv",
  "rtl/sic_stream_beat.sv",
  "rtl/sic_stream_fifo.sv",
  "rtl/sic_stream_out.sv",
  "rtl/sic_top.sv",
  "rtl/sic_xbar_arbiter.sv",
  "rtl/sram_2p_512x32.sv",
  "rtl/sync_bit_clear.sv",
  "rtl/sync_bit.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.138,
   "target_ns": 8.138
  },
  {
   "port": "apb_clk",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "sic_top_tb",
  "files": [
   "tb/sic_ref_pkg.sv",
   "tb/sic_top_if.sv",
   "tb/sic_bench_pkg.sv",
   "tb/sic_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=smoke,bounds",
   "+test=windows",
   "+test=order,params",
   "+test=tail,sticky",
   "+test=rate,loadend",
   "+test=gate,credits",
   "+test=resets,inflight",
   "+test=saturate,clip",
   "+test=backpressure,cuts",
   "+test=workload",
   "+test=idle",
   "+test=collide"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/sic_ref_pkg.sv",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "sic_lane"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/sic_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_updates_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
