// Spreading code and chip window d(c-1) to d(c+2)
module sic_lane_chip_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,

  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  input  logic        token_valid,
  input  logic        token_update,
  input  logic        token_shift,
  input  logic        token_inside,
  input  logic [7:0]  token_symbol,
  input  logic [7:0]  token_chip,
  input  logic        token_odd,
  input  logic [11:0] token_index,
  input  logic        token_last,
  input  logic [7:0]  token_phase,

  output logic        chips_valid,
  output logic [3:0][7:0] chips,
  output logic        chips_odd,
  output logic [11:0] chips_index,
  output logic        chips_last,
  output logic [7:0]  chips_phase
);

  logic [7:0][31:0] code;
  logic             code_bit;
  logic [7:0]       chip_value;

  logic        c1_valid;
  logic        c1_update;
  logic        c1_shift;
  logic [7:0]  c1_chip;
  logic        c1_odd;
  logic [11:0] c1_index;
  logic        c1_last;
  logic [7:0]  c1_phase;

  // Code words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
    end else if (cfg_valid) begin
      code[cfg_addr] <= cfg_data;
    end
  end

  // Leading chip, zero outside the packet
  assign code_bit = code[token_chip[7:5]][token_chip[4:0]];

  always_comb begin
    if (!token_inside) begin
      chip_value = 8'd0;
    end else if (code_bit) begin
      chip_value = -token_symbol;
    end else begin
      chip_value = token_symbol;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_update <= 1'b0;
      c1_shift <= 1'b0;
      c1_last <= 1'b0;
    end else if (step) begin
      c1_valid <= token_valid;
      if (token_valid) begin
        c1_update <= token_update;
        c1_shift <= token_shift;
        c1_last <= token_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && token_valid) begin
      c1_chip <= chip_value;
      c1_odd <= token_odd;
      c1_index <= token_index;
      c1_phase <= token_phase;
    end
  end

  // Chip window; priming tokens only shift it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chips_valid <= 1'b0;
      chips_last <= 1'b0;
    end else if (step) begin
      chips_valid <= c1_valid && c1_update;
      if (c1_valid) begin
        chips_last <= c1_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && c1_valid && c1_shift) begin
      chips <= {c1_chip, chips[3:1]};
    end

    if (step && c1_valid && c1_update) begin
      chips_odd <= c1_odd;
      chips_index <= c1_index;
      chips_phase <= c1_phase;
    end
  end

endmodule
