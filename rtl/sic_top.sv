// Watzmann-SIC top: control, the shared datapath and the four lane partitions
module sic_top
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,

  input  logic        seg_in_valid,
  output logic        seg_in_ready,
  input  logic [63:0] seg_in_data,
  input  logic        seg_in_last,
  output logic        seg_out_valid,
  input  logic        seg_out_ready,
  output logic [63:0] seg_out_data,
  output logic        seg_out_last,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [31:0] llr_data,
  input  logic        llr_last,

  input  logic        res_req_valid,
  output logic        res_req_ready,
  input  logic [10:0] res_req_addr,
  output logic        res_rsp_valid,
  input  logic        res_rsp_ready,
  output logic [63:0] res_rsp_data,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr
);

  logic core_rst_n;
  logic apb_domain_rst_n;

  // APB crossing
  logic        apb_req;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic        apb_req_write;
  logic        apb_ack;
  logic [31:0] apb_ack_rdata;
  logic        apb_ack_slverr;

  // Register file and scheduler
  logic                               job_write;
  logic [1:0]                         job_write_lane;
  logic [4:0]                         job_write_slot;
  logic                               job_write_sub;
  logic                               job_write_last;
  logic [19:0]                        job_write_window;
  logic [LANES-1:0][2:0]              queue_count;
  logic [1:0]                         read_lane;
  logic [DESC_ENTRIES-1:0]            read_busy;
  logic [DESC_ENTRIES-1:0]            read_ready;
  logic [LANES-1:0]                   finish_valid;
  logic [LANES-1:0][4:0]              finish_slot;
  logic [LANES-1:0]                   lane_busy;
  logic                               idle;
  logic                               read_enable;
  logic                               read_waiting;
  logic                               unload_start;
  logic                               unload_running;
  logic                               unload_done;
  logic                               unload_busy;
  logic                               control_load;
  logic                               control_unload;
  logic                               control_read_open;
  logic                               read_open_pulse;
  logic                               load_done;
  logic                               seg_error;
  logic                               desc_error;
  logic                               clip;

  // Descriptor and LLR ports
  logic                               desc_waiting;
  logic                               desc_take;
  logic [1:0]                         desc_lane;
  logic [4:0]                         desc_slot;
  logic                               desc_held;
  logic [LANES-1:0]                   desc_pending;
  logic [1:0]                         header_lane;
  logic [4:0]                         header_slot;
  logic                               header_held;
  logic                               header_buf;
  logic                               llr_open;
  logic                               llr_close;
  logic                               llr_touch;
  logic [1:0]                         llr_event_lane;
  logic [4:0]                         llr_event_slot;
  logic [LANES-1:0]                   llr_pending;
  logic [LANES-1:0]                   cfg_pending;

  // Lane commands
  logic [LANES-1:0]                   desc_wvalid;
  logic [4:0]                         desc_wslot;
  logic [55:0]                        desc_wparams;
  logic [LANES-1:0]                   llr_wvalid;
  logic [LANES-1:0]                   llr_wlen;
  logic [4:0]                         llr_wslot;
  logic                               llr_wbuf;
  logic [4:0]                         llr_wword;
  logic [31:0]                        llr_wdata;
  logic [LANES-1:0]                   job_valid;
  logic [LANES-1:0][4:0]              job_slot;
  logic [LANES-1:0]                   job_buf;
  logic [LANES-1:0]                   job_sub;
  logic [LANES-1:0]                   job_use;
  logic [LANES-1:0][19:0]             job_window;
  logic [LANES-1:0]                   commit_valid;
  logic [LANES-1:0][4:0]              commit_slot;
  logic [LANES-1:0]                   cfg_valid;
  logic [2:0]                         cfg_addr;
  logic [31:0]                        cfg_data;

  // Lane results
  logic [LANES-1:0]                   pass_end;
  logic [LANES-1:0]                   pass_empty;
  logic [LANES-1:0]                   upd_valid;
  logic [LANES-1:0][11:0]             upd_index;
  logic [LANES-1:0][15:0]             upd_i;
  logic [LANES-1:0][15:0]             upd_q;
  logic [LANES-1:0]                   upd_last;
  logic [LANES-1:0]                   upd_credit;
  logic [LANES-1:0]                   last_written;
  logic [LANES-1:0]                   lane_active;

  // Lane clocks
  logic [LANES-1:0]                   lane_enable;
  logic [LANES-1:0]                   lane_clk;

  // Resets
  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(scan_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk(apb_clk),
    .rst_n_in(apb_rst_n),
    .test_mode(scan_mode),
    .rst_n_out(apb_domain_rst_n)
  );

  // APB domain
  sic_apb_slave u_apb (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_domain_rst_n),
    .core_rst_n_port(rst_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .req(apb_req),
    .req_addr(apb_req_addr),
    .req_wdata(apb_req_wdata),
    .req_write(apb_req_write),
    .ack(apb_ack),
    .ack_rdata(apb_ack_rdata),
    .ack_slverr(apb_ack_slverr)
  );

  // Registers
  sic_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .apb_req(apb_req),
    .apb_addr(apb_req_addr),
    .apb_wdata(apb_req_wdata),
    .apb_write(apb_req_write),
    .apb_ack(apb_ack),
    .apb_rdata(apb_ack_rdata),
    .apb_slverr(apb_ack_slverr),
    .job_write(job_write),
    .job_lane(job_write_lane),
    .job_slot(job_write_slot),
    .job_sub(job_write_sub),
    .job_last(job_write_last),
    .job_window(job_write_window),
    .queue_count(queue_count),
    .read_lane(read_lane),
    .read_busy(read_busy),
    .read_ready(read_ready),
    .finish_valid(finish_valid),
    .finish_slot(finish_slot),
    .idle(idle),
    .read_taking(read_enable),
    .read_waiting(read_waiting),
    .unload_running(unload_running),
    .unload_done(unload_done),
    .control_load(control_load),
    .control_unload(control_unload),
    .control_read_open(control_read_open),
    .read_open_pulse(read_open_pulse),
    .load_done(load_done),
    .seg_error(seg_error),
    .desc_error(desc_error),
    .clip(clip),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_pending(cfg_pending)
  );

  // Scheduler and slot state
  sic_sched u_sched (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .job_write(job_write),
    .job_write_lane(job_write_lane),
    .job_write_slot(job_write_slot),
    .job_write_sub(job_write_sub),
    .job_write_last(job_write_last),
    .job_write_window(job_write_window),
    .desc_pending(desc_waiting),
    .desc_take(desc_take),
    .desc_lane(desc_lane),
    .desc_slot(desc_slot),
    .desc_held(desc_held),
    .llr_open(llr_open),
    .llr_close(llr_close),
    .llr_lane(llr_event_lane),
    .llr_slot(llr_event_slot),
    .header_lane(header_lane),
    .header_slot(header_slot),
    .header_held(header_held),
    .header_buf(header_buf),
    .pass_end(pass_end),
    .pass_empty(pass_empty),
    .last_written(last_written),
    .job_valid(job_valid),
    .job_slot(job_slot),
    .job_buf(job_buf),
    .job_sub(job_sub),
    .job_use(job_use),
    .job_window(job_window),
    .commit_valid(commit_valid),
    .commit_slot(commit_slot),
    .read_lane(read_lane),
    .read_busy(read_busy),
    .read_ready(read_ready),
    .finish_valid(finish_valid),
    .finish_slot(finish_slot),
    .queue_count(queue_count),
    .lane_busy(lane_busy),
    .control_read_open(control_read_open),
    .read_open_pulse(read_open_pulse),
    .control_unload(control_unload),
    .read_enable(read_enable),
    .read_waiting(read_waiting),
    .idle(idle),
    .unload_start(unload_start),
    .unload_running(unload_running),
    .unload_done(unload_done),
    .unload_busy(unload_busy)
  );

  // Descriptor and LLR ports
  sic_desc_port u_desc (
    .clk(clk),
    .rst_n(core_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .query_lane(desc_lane),
    .query_slot(desc_slot),
    .query_held(desc_held),
    .llr_touch(llr_touch),
    .llr_lane(llr_event_lane),
    .llr_slot(llr_event_slot),
    .waiting(desc_waiting),
    .take(desc_take),
    .desc_error(desc_error),
    .pending(desc_pending),
    .desc_wvalid(desc_wvalid),
    .desc_wslot(desc_wslot),
    .desc_wparams(desc_wparams)
  );

  sic_llr_port u_llr (
    .clk(clk),
    .rst_n(core_rst_n),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .header_lane(header_lane),
    .header_slot(header_slot),
    .header_held(header_held),
    .header_buf(header_buf),
    .desc_taking(desc_ready),
    .desc_lane(desc_lane),
    .desc_slot(desc_slot),
    .open(llr_open),
    .close(llr_close),
    .touch(llr_touch),
    .event_lane(llr_event_lane),
    .event_slot(llr_event_slot),
    .pending(llr_pending),
    .llr_wvalid(llr_wvalid),
    .llr_wlen(llr_wlen),
    .llr_wslot(llr_wslot),
    .llr_wbuf(llr_wbuf),
    .llr_wword(llr_wword),
    .llr_wdata(llr_wdata)
  );

  // Lane clock gates
  sic_lane_gate u_gate_enable (
    .clk(clk),
    .rst_n(core_rst_n),
    .jobs(lane_busy),
    .desc_pending(desc_pending),
    .llr_pending(llr_pending),
    .cfg_pending(cfg_pending),
    .datapath_active(lane_active),
    .enable(lane_enable)
  );

  clock_gate u_lane_clock_gate0 (
    .clk(clk),
    .enable(lane_enable[0]),
    .test_enable(scan_mode),
    .gated_clk(lane_clk[0])
  );

  clock_gate u_lane_clock_gate1 (
    .clk(clk),
    .enable(lane_enable[1]),
    .test_enable(scan_mode),
    .gated_clk(lane_clk[1])
  );

  clock_gate u_lane_clock_gate2 (
    .clk(clk),
    .enable(lane_enable[2]),
    .test_enable(scan_mode),
    .gated_clk(lane_clk[2])
  );

  clock_gate u_lane_clock_gate3 (
    .clk(clk),
    .enable(lane_enable[3]),
    .test_enable(scan_mode),
    .gated_clk(lane_clk[3])
  );

  // Lanes
  sic_lane u_lane0 (
    .clk(lane_clk[0]),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .desc_wvalid(desc_wvalid[0]),
    .desc_wslot(desc_wslot),
    .desc_wparams(desc_wparams),
    .llr_wvalid(llr_wvalid[0]),
    .llr_wlen(llr_wlen[0]),
    .llr_wslot(llr_wslot),
    .llr_wbuf(llr_wbuf),
    .llr_wword(llr_wword),
    .llr_wdata(llr_wdata),
    .job_valid(job_valid[0]),
    .job_slot(job_slot[0]),
    .job_buf(job_buf[0]),
    .job_sub(job_sub[0]),
    .job_use(job_use[0]),
    .job_window(job_window[0]),
    .pass_end(pass_end[0]),
    .pass_empty(pass_empty[0]),
    .commit_valid(commit_valid[0]),
    .commit_slot(commit_slot[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .upd_valid(upd_valid[0]),
    .upd_index(upd_index[0]),
    .upd_i(upd_i[0]),
    .upd_q(upd_q[0]),
    .upd_last(upd_last[0]),
    .upd_credit(upd_credit[0])
  );

  sic_lane u_lane1 (
    .clk(lane_clk[1]),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .desc_wvalid(desc_wvalid[1]),
    .desc_wslot(desc_wslot),
    .desc_wparams(desc_wparams),
    .llr_wvalid(llr_wvalid[1]),
    .llr_wlen(llr_wlen[1]),
    .llr_wslot(llr_wslot),
    .llr_wbuf(llr_wbuf),
    .llr_wword(llr_wword),
    .llr_wdata(llr_wdata),
    .job_valid(job_valid[1]),
    .job_slot(job_slot[1]),
    .job_buf(job_buf[1]),
    .job_sub(job_sub[1]),
    .job_use(job_use[1]),
    .job_window(job_window[1]),
    .pass_end(pass_end[1]),
    .pass_empty(pass_empty[1]),
    .commit_valid(commit_valid[1]),
    .commit_slot(commit_slot[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .upd_valid(upd_valid[1]),
    .upd_index(upd_index[1]),
    .upd_i(upd_i[1]),
    .upd_q(upd_q[1]),
    .upd_last(upd_last[1]),
    .upd_credit(upd_credit[1])
  );

  sic_lane u_lane2 (
    .clk(lane_clk[2]),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[9:8]),
    .scan_out(scan_out[9:8]),
    .desc_wvalid(desc_wvalid[2]),
    .desc_wslot(desc_wslot),
    .desc_wparams(desc_wparams),
    .llr_wvalid(llr_wvalid[2]),
    .llr_wlen(llr_wlen[2]),
    .llr_wslot(llr_wslot),
    .llr_wbuf(llr_wbuf),
    .llr_wword(llr_wword),
    .llr_wdata(llr_wdata),
    .job_valid(job_valid[2]),
    .job_slot(job_slot[2]),
    .job_buf(job_buf[2]),
    .job_sub(job_sub[2]),
    .job_use(job_use[2]),
    .job_window(job_window[2]),
    .pass_end(pass_end[2]),
    .pass_empty(pass_empty[2]),
    .commit_valid(commit_valid[2]),
    .commit_slot(commit_slot[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .upd_valid(upd_valid[2]),
    .upd_index(upd_index[2]),
    .upd_i(upd_i[2]),
    .upd_q(upd_q[2]),
    .upd_last(upd_last[2]),
    .upd_credit(upd_credit[2])
  );

  sic_lane u_lane3 (
    .clk(lane_clk[3]),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[11:10]),
    .scan_out(scan_out[11:10]),
    .desc_wvalid(desc_wvalid[3]),
    .desc_wslot(desc_wslot),
    .desc_wparams(desc_wparams),
    .llr_wvalid(llr_wvalid[3]),
    .llr_wlen(llr_wlen[3]),
    .llr_wslot(llr_wslot),
    .llr_wbuf(llr_wbuf),
    .llr_wword(llr_wword),
    .llr_wdata(llr_wdata),
    .job_valid(job_valid[3]),
    .job_slot(job_slot[3]),
    .job_buf(job_buf[3]),
    .job_sub(job_sub[3]),
    .job_use(job_use[3]),
    .job_window(job_window[3]),
    .pass_end(pass_end[3]),
    .pass_empty(pass_empty[3]),
    .commit_valid(commit_valid[3]),
    .commit_slot(commit_slot[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .upd_valid(upd_valid[3]),
    .upd_index(upd_index[3]),
    .upd_i(upd_i[3]),
    .upd_q(upd_q[3]),
    .upd_last(upd_last[3]),
    .upd_credit(upd_credit[3])
  );

  // The top's own chains are stitched in layout
  assign scan_out[3:0] = 4'd0;

  // Datapath
  sic_datapath u_dp (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .lane_upd_valid(upd_valid),
    .lane_upd_index(upd_index),
    .lane_upd_i(upd_i),
    .lane_upd_q(upd_q),
    .lane_upd_last(upd_last),
    .lane_upd_credit(upd_credit),
    .last_written(last_written),
    .lane_active(lane_active),
    .load_enable(control_load),
    .load_done(load_done),
    .seg_error(seg_error),
    .unload_start(unload_start),
    .unload_busy(unload_busy),
    .read_enable(read_enable),
    .seg_in_valid(seg_in_valid),
    .seg_in_ready(seg_in_ready),
    .seg_in_data(seg_in_data),
    .seg_in_last(seg_in_last),
    .seg_out_valid(seg_out_valid),
    .seg_out_ready(seg_out_ready),
    .seg_out_data(seg_out_data),
    .seg_out_last(seg_out_last),
    .res_req_valid(res_req_valid),
    .res_req_ready(res_req_ready),
    .res_req_addr(res_req_addr),
    .res_rsp_valid(res_rsp_valid),
    .res_rsp_ready(res_rsp_ready),
    .res_rsp_data(res_rsp_data),
    .clip(clip)
  );

endmodule
