// LLR to soft symbol mapper, four LLRs per word
module sic_lane_mapper
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        llr_valid,
  input  logic [4:0]  llr_slot,
  input  logic        llr_buf,
  input  logic [4:0]  llr_word,
  input  logic [31:0] llr_data,

  output logic [4:0]  weight_slot,
  input  logic [5:0]  weight,

  output logic        write_valid,
  output logic        write_buf,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data
);

  logic       keep;
  logic [7:0] word_addr;

  logic       m1_valid;
  logic       m1_buf;
  logic [7:0] m1_addr;
  logic [5:0] m1_weight;
  logic [3:0] m1_negative;
  logic [3:0][6:0] m1_magnitude;

  logic       m2_valid;
  logic       m2_buf;
  logic [7:0] m2_addr;
  logic [5:0] m2_weight;
  logic [3:0] m2_negative;
  logic [3:0][6:0] m2_level;
  logic [3:0][6:0] level;

  logic [3:0][12:0] scaled;
  logic [3:0][6:0]  clipped;

  logic       m3_valid;
  logic       m3_buf;
  logic [7:0] m3_addr;
  logic [3:0] m3_negative;
  logic [3:0][6:0] m3_magnitude;
  logic [3:0][7:0] symbol;

  // Words past the slot's share, or for a slot that does not exist, are dropped
  assign keep = llr_valid && 6'(llr_word) < 6'(SLOT_WORDS) && 6'(llr_slot) < 6'(DESC_ENTRIES);
  assign word_addr = 8'(llr_slot * SLOT_WORDS) + 8'(llr_word);
  assign weight_slot = llr_slot;

  // Magnitude, sign and weight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      m1_buf <= llr_buf;
      m1_addr <= word_addr;
      m1_weight <= weight;
      for (int k = 0; k < 4; k++) begin
        m1_negative[k] <= llr_data[8*k+7];
        if (llr_data[8*k +: 8] == 8'h80) begin
          m1_magnitude[k] <= 7'd127;
        end else if (llr_data[8*k+7]) begin
          m1_magnitude[k] <= 7'(-llr_data[8*k +: 8]);
        end else begin
          m1_magnitude[k] <= llr_data[8*k +: 7];
        end
      end
    end
  end

  // Table lookup
  for (genvar k = 0; k < 4; k++) begin : g_table
    sic_lane_tanh_table u_table (
      .magnitude(m1_magnitude[k]),
      .level(level[k])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m1_valid) begin
      m2_buf <= m1_buf;
      m2_addr <= m1_addr;
      m2_weight <= m1_weight;
      m2_negative <= m1_negative;
      m2_level <= level;
    end
  end

  // Weight and limit
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scaled[k] = 13'(m2_level[k]) * 13'(m2_weight);
      clipped[k] = (scaled[k][12:5] > 8'd127) ? 7'd127 : scaled[k][11:5];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid) begin
      m3_buf <= m2_buf;
      m3_addr <= m2_addr;
      m3_negative <= m2_negative;
      m3_magnitude <= clipped;
    end
  end

  // Sign
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      symbol[k] = m3_negative[k] ? -{1'b0, m3_magnitude[k]} : {1'b0, m3_magnitude[k]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= m3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (m3_valid) begin
      write_buf <= m3_buf;
      write_addr <= m3_addr;
      write_data <= symbol;
    end
  end

endmodule
