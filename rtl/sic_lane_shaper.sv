// Two-sample-per-chip pulse shaping
module sic_lane_shaper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step,

  input  logic               chips_valid,
  input  logic [3:0][7:0]    chips,
  input  logic               chips_odd,
  input  logic [11:0]        chips_index,
  input  logic               chips_last,
  input  logic [7:0]         chips_phase,

  output logic               shaped_valid,
  output logic signed [14:0] shaped,
  output logic [11:0]        shaped_index,
  output logic               shaped_last,
  output logic [7:0]         shaped_phase
);

  logic signed [7:0] previous;
  logic signed [7:0] centre;
  logic signed [7:0] next;
  logic signed [7:0] after;

  logic              s1_valid;
  logic              s1_last;
  logic              s1_odd;
  logic signed [8:0] s1_inner;
  logic signed [8:0] s1_outer;
  logic signed [7:0] s1_centre;
  logic [11:0]       s1_index;
  logic [7:0]        s1_phase;

  logic signed [14:0] odd_value;

  assign previous = chips[0];
  assign centre = chips[1];
  assign next = chips[2];
  assign after = chips[3];

  // Tap sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_last <= 1'b0;
    end else if (step) begin
      s1_valid <= chips_valid;
      if (chips_valid) begin
        s1_last <= chips_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && chips_valid) begin
      s1_odd <= chips_odd;
      s1_inner <= 9'(centre) + 9'(next);
      s1_outer <= 9'(previous) + 9'(after);
      s1_centre <= centre;
      s1_index <= chips_index;
      s1_phase <= chips_phase;
    end
  end

  // Even samples are 64 d(c), odd ones 41 (d(c) + d(c+1)) - 9 (d(c-1) + d(c+2))
  assign odd_value = 15'sd41 * 15'(s1_inner) - 15'sd9 * 15'(s1_outer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shaped_valid <= 1'b0;
      shaped_last <= 1'b0;
    end else if (step) begin
      shaped_valid <= s1_valid;
      if (s1_valid) begin
        shaped_last <= s1_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && s1_valid) begin
      shaped <= s1_odd ? odd_value : {s1_centre[7], s1_centre, 6'd0};
      shaped_index <= s1_index;
      shaped_phase <= s1_phase;
    end
  end

endmodule
