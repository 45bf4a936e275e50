// Stream beat register. The load, unload and residual engines take turns to
// place a beat here, and the beat is broadcast to every arbiter copy until it
// wins its bank pair. After 8 cycles of waiting the beat is forced and wins in
// the next cycle. Read results return from the pair's sum registers and go to
// the engine that asked for them.
module sic_stream_beat
  import sic_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [LANES-1:0]             head_valid,
  input  logic [LANES-1:0][2:0]        head_bank,

  input  logic                         load_valid,
  input  logic [10:0]                  load_beat,
  input  logic [63:0]                  load_data,
  output logic                         load_take,
  input  logic                         unload_valid,
  input  logic [10:0]                  unload_beat,
  output logic                         unload_take,
  input  logic                         res_valid,
  input  logic [10:0]                  res_beat,
  output logic                         res_take,

  output logic                         beat_valid,
  output logic [1:0]                   beat_pair,
  output logic                         beat_forced,
  output logic                         beat_write,
  output logic [8:0]                   beat_row,
  output logic [63:0]                  beat_data,
  output logic                         beat_tag,

  input  logic [BANKS-1:0]             read_valid,
  input  logic [BANKS-1:0]             read_tag,
  input  logic [BANKS-1:0][31:0]       read_data,
  output logic                         unload_response,
  output logic                         res_response,
  output logic [63:0]                  response_data
);

  // sources: 0 load, 1 unload, 2 residual
  logic [2:0] offer;
  logic [2:0] priority_mask;
  logic [2:0] candidates;
  logic [2:0] choice;
  logic [2:0] take;
  logic [10:0] chosen_beat;
  logic beat_free;
  logic [2:0] wait_count;

  logic beat_grant;
  logic [LANES-1:0] unused_lane_grant;
  logic [BANKS-1:0][LANES-1:0] unused_bank_lane_grant;
  logic [BANKS-1:0] unused_bank_beat_grant;
  logic [BANKS-1:0] unused_bank_request;

  logic response_valid;
  logic response_tag;

  sic_xbar_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .lane_grant(unused_lane_grant),
    .bank_lane_grant(unused_bank_lane_grant),
    .bank_beat_grant(unused_bank_beat_grant),
    .beat_grant(beat_grant),
    .bank_request(unused_bank_request)
  );

  // round robin between the engines
  assign offer = {res_valid, unload_valid, load_valid};
  assign beat_free = !beat_valid || beat_grant;

  always_comb begin
    candidates = ((offer & priority_mask) != '0) ? (offer & priority_mask) : offer;
    choice = candidates & (~candidates + 1'b1);
    take = beat_free ? choice : '0;
    chosen_beat = ({11{choice[0]}} & load_beat)
                | ({11{choice[1]}} & unload_beat)
                | ({11{choice[2]}} & res_beat);
  end

  assign load_take = take[0];
  assign unload_take = take[1];
  assign res_take = take[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= 3'b111;
    end else if (take != '0) begin
      priority_mask <= {1'b1, choice[0] || choice[2], choice[2]};
    end
  end

  // beat register and its wait
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_forced <= 1'b0;
      wait_count <= '0;
    end else if (beat_free) begin
      beat_valid <= offer != '0;
      beat_forced <= 1'b0;
      wait_count <= '0;
    end else begin
      wait_count <= wait_count + 1'b1;
      if (wait_count == 3'd7) begin
        beat_forced <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take != '0) begin
      beat_pair <= chosen_beat[1:0];
      beat_row <= chosen_beat[10:2];
      beat_write <= choice[0];
      beat_tag <= choice[2];
    end
    if (take[0]) begin
      beat_data <= load_data;
    end
  end

  // read results, one pair at a time
  always_comb begin
    response_valid = 1'b0;
    response_tag = 1'b0;
    response_data = '0;
    for (int p = 0; p < BANKS / 2; p++) begin
      response_valid |= read_valid[2 * p];
      response_tag |= read_valid[2 * p] && read_tag[2 * p];
      response_data |= {64{read_valid[2 * p]}} & {read_data[2 * p + 1], read_data[2 * p]};
    end
  end

  assign unload_response = response_valid && !response_tag;
  assign res_response = response_valid && response_tag;

  assert property (@(posedge clk) disable iff (!rst_n) beat_forced |-> beat_grant);

  for (genvar p = 0; p < BANKS / 2; p++) begin : g_pair_check
    assert property (@(posedge clk) disable iff (!rst_n)
      read_valid[2 * p + 1] == read_valid[2 * p] && (!read_valid[2 * p] || read_tag[2 * p + 1] == read_tag[2 * p]));
  end

endmodule
