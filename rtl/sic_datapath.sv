// Window datapath: lane queues, crossbar, eight banks and the stream engines
module sic_datapath
  import sic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  input  logic [LANES-1:0]        lane_upd_valid,
  input  logic [LANES-1:0][11:0]  lane_upd_index,
  input  logic [LANES-1:0][15:0]  lane_upd_i,
  input  logic [LANES-1:0][15:0]  lane_upd_q,
  input  logic [LANES-1:0]        lane_upd_last,
  output logic [LANES-1:0]        lane_upd_credit,
  output logic [LANES-1:0]        last_written,
  output logic [LANES-1:0]        lane_active,

  input  logic                    load_enable,
  output logic                    load_done,
  output logic                    seg_error,
  input  logic                    unload_start,
  output logic                    unload_busy,
  input  logic                    read_enable,

  input  logic                    seg_in_valid,
  output logic                    seg_in_ready,
  input  logic [63:0]             seg_in_data,
  input  logic                    seg_in_last,

  output logic                    seg_out_valid,
  input  logic                    seg_out_ready,
  output logic [63:0]             seg_out_data,
  output logic                    seg_out_last,

  input  logic                    res_req_valid,
  output logic                    res_req_ready,
  input  logic [10:0]             res_req_addr,
  output logic                    res_rsp_valid,
  input  logic                    res_rsp_ready,
  output logic [63:0]             res_rsp_data,

  output logic                    clip
);

  // lane heads, broadcast to every arbiter copy and bank
  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0][11:0]  head_index;
  logic [LANES-1:0][15:0]  head_i;
  logic [LANES-1:0][15:0]  head_q;
  logic [LANES-1:0]        head_last;
  logic [LANES-1:0][2:0]   head_bank;
  logic [LANES-1:0][8:0]   head_row;
  logic [LANES-1:0][31:0]  head_sample;

  // stream beat
  logic        beat_valid;
  logic [1:0]  beat_pair;
  logic        beat_forced;
  logic        beat_write;
  logic [8:0]  beat_row;
  logic [63:0] beat_data;
  logic        beat_tag;

  // bank results
  logic [BANKS-1:0]        read_valid;
  logic [BANKS-1:0]        read_tag;
  logic [BANKS-1:0][31:0]  read_data;
  logic [BANKS-1:0]        bank_last_valid;
  logic [BANKS-1:0][1:0]   bank_last_lane;
  logic [BANKS-1:0]        bank_clip;
  logic [LANES-1:0]        written_last;

  // stream engines
  logic        load_offer;
  logic [10:0] load_beat;
  logic [63:0] load_data;
  logic        load_take;
  logic        unload_offer;
  logic [10:0] unload_beat;
  logic        unload_take;
  logic        unload_response;
  logic        res_offer;
  logic [10:0] res_beat;
  logic        res_take;
  logic        res_response;
  logic [63:0] response_data;

  // lane queues
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sic_lane_queue #(
      .LANE(l)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_mode(scan_mode),
      .upd_valid(lane_upd_valid[l]),
      .upd_index(lane_upd_index[l]),
      .upd_i(lane_upd_i[l]),
      .upd_q(lane_upd_q[l]),
      .upd_last(lane_upd_last[l]),
      .head_valid_all(head_valid),
      .head_bank_all(head_bank),
      .beat_valid(beat_valid),
      .beat_pair(beat_pair),
      .beat_forced(beat_forced),
      .head_valid(head_valid[l]),
      .head_index(head_index[l]),
      .head_i(head_i[l]),
      .head_q(head_q[l]),
      .head_last(head_last[l]),
      .credit(lane_upd_credit[l]),
      .active(lane_active[l])
    );

    assign head_bank[l] = head_index[l][2:0];
    assign head_row[l] = head_index[l][11:3];
    assign head_sample[l] = {head_i[l], head_q[l]};
  end

  // banks
  sic_bank #(
    .BANK(0)
  ) u_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_sample(head_sample),
    .head_last(head_last),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .beat_write(beat_write),
    .beat_row(beat_row),
    .beat_sample(beat_data[31:0]),
    .beat_tag(beat_tag),
    .read_valid(read_valid[0]),
    .read_tag(read_tag[0]),
    .read_data(read_data[0]),
    .last_valid(bank_last_valid[0]),
    .last_lane(bank_last_lane[0]),
    .clip(bank_clip[0])
  );

  sic_bank #(
    .BANK(1)
  ) u_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_sample(head_sample),
    .head_last(head_last),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .beat_write(beat_write),
    .beat_row(beat_row),
    .beat_sample(beat_data[63:32]),
    .beat_tag(beat_tag),
    .read_valid(read_valid[1]),
    .read_tag(read_tag[1]),
    .read_data(read_data[1]),
    .last_valid(bank_last_valid[1]),
    .last_lane(bank_last_lane[1]),
    .clip(bank_clip[1])
  );

  sic_bank #(
    .BANK(2)
  ) u_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_sample(head_sample),
    .head_last(head_last),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .beat_write(beat_write),
    .beat_row(beat_row),
    .beat_sample(beat_data[31:0]),
    .beat_tag(beat_tag),
    .read_valid(read_valid[2]),
    .read_tag(read_tag[2]),
    .read_data(read_data[2]),
    .last_valid(bank_last_valid[2]),
    .last_lane(bank_last_lane[2]),
    .clip(bank_clip[2])
  );

  sic_bank #(
    .BANK(3)
  ) u_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_sample(head_sample),
    .head_last(head_last),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .beat_write(beat_write),
    .beat_row(beat_row),
    .beat_sample(beat_data[63:32]),
    .beat_tag(beat_tag),
    .read_valid(read_valid[3]),
    .read_tag(read_tag[3]),
    .read_data(read_data[3]),
    .last_valid(bank_last_valid[3]),
    .last_lane(bank_last_lane[3]),
    .clip(bank_clip[3])
  );

  sic_bank #(
    .BANK(4)
  ) u_bank4 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_sample(head_sample),
    .head_last(head_last),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .beat_write(beat_write),
    .beat_row(beat_row),
    .beat_sample(beat_data[31:0]),
    .beat_tag(beat_tag),
    .read_valid(read_valid[4]),
    .read_tag(read_tag[4]),
    .read_data(read_data[4]),
    .last_valid(bank_last_valid[4]),
    .last_lane(bank_last_lane[4]),
    .clip(bank_clip[4])
  );

  sic_bank #(
    .BANK(5)
  ) u_bank5 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_sample(head_sample),
    .head_last(head_last),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .beat_write(beat_write),
    .beat_row(beat_row),
    .beat_sample(beat_data[63:32]),
    .beat_tag(beat_tag),
    .read_valid(read_valid[5]),
    .read_tag(read_tag[5]),
    .read_data(read_data[5]),
    .last_valid(bank_last_valid[5]),
    .last_lane(bank_last_lane[5]),
    .clip(bank_clip[5])
  );

  sic_bank #(
    .BANK(6)
  ) u_bank6 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_sample(head_sample),
    .head_last(head_last),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .beat_write(beat_write),
    .beat_row(beat_row),
    .beat_sample(beat_data[31:0]),
    .beat_tag(beat_tag),
    .read_valid(read_valid[6]),
    .read_tag(read_tag[6]),
    .read_data(read_data[6]),
    .last_valid(bank_last_valid[6]),
    .last_lane(bank_last_lane[6]),
    .clip(bank_clip[6])
  );

  sic_bank #(
    .BANK(7)
  ) u_bank7 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .head_row(head_row),
    .head_sample(head_sample),
    .head_last(head_last),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .beat_write(beat_write),
    .beat_row(beat_row),
    .beat_sample(beat_data[63:32]),
    .beat_tag(beat_tag),
    .read_valid(read_valid[7]),
    .read_tag(read_tag[7]),
    .read_data(read_data[7]),
    .last_valid(bank_last_valid[7]),
    .last_lane(bank_last_lane[7]),
    .clip(bank_clip[7])
  );

  // Clipped updates, one E5 flag from each bank, to the register block. The
  // path runs from the bank rows to the register block in one cycle.
  assign clip = |bank_clip;

  // job ends: a lane has at most one update at E6 in any cycle
  always_comb begin
    written_last = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank_last_valid[b]) begin
        written_last[bank_last_lane[b]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_written <= '0;
    end else begin
      last_written <= written_last;
    end
  end

  // stream engines
  sic_seg_load u_load (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .load_enable(load_enable),
    .load_done(load_done),
    .seg_error(seg_error),
    .seg_in_valid(seg_in_valid),
    .seg_in_ready(seg_in_ready),
    .seg_in_data(seg_in_data),
    .seg_in_last(seg_in_last),
    .offer_valid(load_offer),
    .offer_beat(load_beat),
    .offer_data(load_data),
    .take(load_take)
  );

  sic_seg_unload u_unload (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .unload_start(unload_start),
    .unload_busy(unload_busy),
    .offer_valid(unload_offer),
    .offer_beat(unload_beat),
    .take(unload_take),
    .response_valid(unload_response),
    .response_data(response_data),
    .seg_out_valid(seg_out_valid),
    .seg_out_ready(seg_out_ready),
    .seg_out_data(seg_out_data),
    .seg_out_last(seg_out_last)
  );

  sic_res_read u_res (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .read_enable(read_enable),
    .res_req_valid(res_req_valid),
    .res_req_ready(res_req_ready),
    .res_req_addr(res_req_addr),
    .offer_valid(res_offer),
    .offer_beat(res_beat),
    .take(res_take),
    .response_valid(res_response),
    .response_data(response_data),
    .res_rsp_valid(res_rsp_valid),
    .res_rsp_ready(res_rsp_ready),
    .res_rsp_data(res_rsp_data)
  );

  sic_stream_beat u_beat (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .load_valid(load_offer),
    .load_beat(load_beat),
    .load_data(load_data),
    .load_take(load_take),
    .unload_valid(unload_offer),
    .unload_beat(unload_beat),
    .unload_take(unload_take),
    .res_valid(res_offer),
    .res_beat(res_beat),
    .res_take(res_take),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .beat_write(beat_write),
    .beat_row(beat_row),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .read_valid(read_valid),
    .read_tag(read_tag),
    .read_data(read_data),
    .unload_response(unload_response),
    .res_response(res_response),
    .response_data(response_data)
  );

endmodule
