// Descriptor port. The offered word is registered and checked against its
// slot, and desc_ready rises a cycle later only if the slot is free, so a held
// descriptor is never taken at the pins. The taken word is written a cycle
// after the handshake, from the same register, which then carries it to the
// lane. One descriptor moves in five cycles.
module sic_desc_port
  import sic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [63:0]      desc_data,

  output logic [1:0]       query_lane,
  output logic [4:0]       query_slot,
  input  logic             query_held,
  input  logic             llr_touch,
  input  logic [1:0]       llr_lane,
  input  logic [4:0]       llr_slot,

  output logic             waiting,
  output logic             take,
  output logic             desc_error,
  output logic [LANES-1:0] pending,

  output logic [LANES-1:0] desc_wvalid,
  output logic [4:0]       desc_wslot,
  output logic [55:0]      desc_wparams
);

  logic        look_valid;
  logic        look_load;
  logic [62:0] look_data;
  logic        bad_slot;
  logic        collision;
  logic        write;

  assign query_lane = look_data[62:61];
  assign query_slot = look_data[60:56];
  assign bad_slot = 32'(query_slot) >= DESC_ENTRIES;

  // The register follows the pins except from the handshake until the lane
  // has been sent the word
  assign look_load = !waiting && !(|desc_wvalid);

  always_ff @(posedge clk) begin
    if (look_load) begin
      look_data <= desc_data[63:1];
    end
  end

  // Handshake. The data is stable while valid is high and ready low, so the
  // copy registered at the handshake is the word taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      desc_ready <= 1'b0;
      waiting <= 1'b0;
    end else begin
      look_valid <= desc_valid && !desc_ready && look_load;
      desc_ready <= look_valid && !(query_held && !bad_slot) && !desc_ready;
      waiting <= (desc_valid && desc_ready) || (waiting && collision);
    end
  end

  // An LLR word of the same slot handled in this cycle goes first, and the
  // descriptor waits a cycle, so that the lane sees the two in the order in
  // which the slot state applies them.
  assign collision = llr_touch && llr_lane == query_lane && llr_slot == query_slot;
  assign write = waiting && !collision;
  assign take = write && !bad_slot;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pending[l] = take && query_lane == 2'(l);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_wvalid <= '0;
      desc_error <= 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        desc_wvalid[l] <= take && query_lane == 2'(l);
      end
      desc_error <= write && bad_slot;
    end
  end

  assign desc_wslot = query_slot;
  assign desc_wparams = look_data[55:0];

endmodule
