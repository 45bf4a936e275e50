// Slot parameter sets and buffer lengths
module sic_lane_params
  import sic_pkg::*;
#(
  localparam int LEN_BITS = $clog2(SLOT_WORDS + 1),
  localparam int INDEX_BITS = $clog2(DESC_ENTRIES)
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                desc_valid,
  input  logic [4:0]          desc_slot,
  input  logic [55:0]         desc_params,

  input  logic                commit_valid,
  input  logic [4:0]          commit_slot,

  input  logic                length_valid,
  input  logic [4:0]          length_slot,
  input  logic                length_buf,
  input  logic [LEN_BITS-1:0] length_value,

  input  logic [4:0]          weight_slot,
  output logic [5:0]          weight,

  input  logic [4:0]          read_slot,
  input  logic                read_sub,
  input  logic                read_buf,
  output logic [49:0]         read_params,
  output logic [LEN_BITS-1:0] read_length
);

  // The current set leaves out the weight, which only the mapper reads
  logic [DESC_ENTRIES-1:0][55:0] new_set;
  logic [DESC_ENTRIES-1:0][49:0] current_set;
  logic [DESC_ENTRIES-1:0][1:0][LEN_BITS-1:0] length;

  // New sets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_set <= '0;
    end else begin
      for (int s = 0; s < DESC_ENTRIES; s++) begin
        if (desc_valid && desc_slot == 5'(s)) begin
          new_set[s] <= desc_params;
        end
      end
    end
  end

  // Commit copies the new set into the current one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_set <= '0;
    end else begin
      for (int s = 0; s < DESC_ENTRIES; s++) begin
        if (commit_valid && commit_slot == 5'(s)) begin
          current_set[s] <= new_set[s][55:6];
        end
      end
    end
  end

  // Buffer lengths in words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
    end else begin
      for (int s = 0; s < DESC_ENTRIES; s++) begin
        if (length_valid && length_slot == 5'(s)) begin
          length[s][length_buf] <= length_value;
        end
      end
    end
  end

  // Read ports
  logic [INDEX_BITS-1:0] weight_index;
  logic [INDEX_BITS-1:0] read_index;

  assign weight_index = weight_slot[INDEX_BITS-1:0];
  assign read_index = read_slot[INDEX_BITS-1:0];

  assign weight = new_set[weight_index][5:0];
  assign read_params = read_sub ? new_set[read_index][55:6] : current_set[read_index];
  assign read_length = length[read_index][read_buf];

endmodule
