// One copy of the rotating-priority crossbar arbiter sits at every lane queue,
// every bank and the stream beat register, and all copies see the same
// broadcast of lane heads and the stream beat. Each copy's pointer runs free on
// the ungated clock from reset, so all copies compute the same grants without
// talking to each other. Lanes win banks in rotating order, and the stream beat
// takes its bank pair only when no lane wants either bank or when it is forced.
module sic_xbar_arbiter
  import sic_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [LANES-1:0]             head_valid,
  input  logic [LANES-1:0][2:0]        head_bank,
  input  logic                         beat_valid,
  input  logic [1:0]                   beat_pair,
  input  logic                         beat_forced,

  output logic [LANES-1:0]             lane_grant,
  output logic [BANKS-1:0][LANES-1:0]  bank_lane_grant,
  output logic [BANKS-1:0]             bank_beat_grant,
  output logic                         beat_grant,
  output logic [BANKS-1:0]             bank_request
);

  logic [1:0] pointer;
  logic [BANKS-1:0][LANES-1:0] request;
  logic [BANKS/2-1:0] pair_wanted;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [BANKS-1:0] beat_here;
  logic [LANES-1:0][LANES-1:0] same_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= 2'd0;
    end else begin
      pointer <= pointer + 2'd1;
    end
  end

  // lane requests per bank and per pair
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        request[b][l] = head_valid[l] && (head_bank[l] == 3'(b));
      end
    end

    pair_wanted = '0;
    for (int l = 0; l < LANES; l++) begin
      pair_wanted[head_bank[l][2:1]] |= head_valid[l];
    end
  end

  // A lane that wants a bank also wants its pair, so a lane loses its bank to
  // the stream beat only when the beat is forced. Lane grants use that shorter
  // form and never wait for the pair compares.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      beat_here[b] = beat_valid && (beat_pair == 2'(b / 2));
      bank_beat_grant[b] = beat_here[b] && (beat_forced || !pair_wanted[b / 2]);
      bank_request[b] = (request[b] != '0) || beat_here[b];
    end
  end

  assign beat_grant = beat_valid && (beat_forced || !pair_wanted[beat_pair]);

  // lanes in rotating order from the pointer
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < LANES; j++) begin
        ahead[l][j] = 2'(2'(j) - pointer) < 2'(2'(l) - pointer);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_lane_grant[b][l] = request[b][l] && !(beat_here[b] && beat_forced) && ((request[b] & ahead[l]) == '0);
      end
    end
  end

  // the same grants seen from each lane
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int j = 0; j < LANES; j++) begin
        same_bank[l][j] = head_valid[j] && (head_bank[j] == head_bank[l]);
      end
      lane_grant[l] = head_valid[l]
                   && !(beat_valid && beat_forced && (beat_pair == head_bank[l][2:1]))
                   && ((same_bank[l] & ahead[l]) == '0);
    end
  end

  // one owner per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_owner_check
    assert property (@(posedge clk) disable iff (!rst_n)
      !(bank_beat_grant[b] && (bank_lane_grant[b] != '0)));
    assert property (@(posedge clk) disable iff (!rst_n)
      (bank_lane_grant[b] & (bank_lane_grant[b] - 1'b1)) == '0);
  end

  // both forms of the lane grants agree
  for (genvar l = 0; l < LANES; l++) begin : g_form_check
    assert property (@(posedge clk) disable iff (!rst_n)
      lane_grant[l] == (bank_lane_grant[head_bank[l]][l] && head_valid[l]));
  end

endmodule
