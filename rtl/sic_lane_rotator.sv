// Amplitude scaling and carrier rotation
//
// Each shaped sample is scaled by the amplitude and rotated by the carrier
// phase, and both products are floored as the arithmetic shifts do. We split
// the amplitude at bit 4 and each 17 x 10 bit rotation product at bit 5 of the
// table value, so that a stage holds one small multiplier and every sum of two
// halves gets a stage of its own. The result is clamped to +-32,767 and negated
// for a subtract pass.
module sic_lane_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               step,

  input  logic               pass_sub,
  input  logic [7:0]         pass_amplitude,

  input  logic               shaped_valid,
  input  logic signed [14:0] shaped,
  input  logic [11:0]        shaped_index,
  input  logic               shaped_last,
  input  logic [7:0]         shaped_phase,

  output logic               rotated_valid,
  output logic [11:0]        rotated_index,
  output logic [15:0]        rotated_i,
  output logic [15:0]        rotated_q,
  output logic               rotated_last
);

  localparam logic signed [17:0] LIMIT = 18'sd32767;

  logic signed [18:0] amplitude_high;
  logic signed [18:0] amplitude_low;

  logic               a1_valid;
  logic               a1_last;
  logic [11:0]        a1_index;
  logic [7:0]         a1_phase;
  logic signed [18:0] a1_high;
  logic signed [18:0] a1_low;

  logic signed [22:0] scaled;
  logic [7:0]         cos_phase;
  logic [6:0]         cos_angle;
  logic [6:0]         sin_angle;
  logic [8:0]         cos_magnitude;
  logic [8:0]         sin_magnitude;
  logic signed [9:0]  cos_value;
  logic signed [9:0]  sin_value;

  logic               r1_valid;
  logic               r1_last;
  logic [11:0]        r1_index;
  logic signed [16:0] r1_level;
  logic signed [9:0]  r1_cos;
  logic signed [9:0]  r1_sin;

  logic               r2_valid;
  logic               r2_last;
  logic [11:0]        r2_index;
  logic signed [21:0] r2_i_high;
  logic signed [21:0] r2_i_low;
  logic signed [21:0] r2_q_high;
  logic signed [21:0] r2_q_low;

  logic signed [26:0] i_full;
  logic signed [26:0] q_full;

  logic               r3_valid;
  logic               r3_last;
  logic [11:0]        r3_index;
  logic signed [17:0] r3_i;
  logic signed [17:0] r3_q;

  logic signed [15:0] i_clamped;
  logic signed [15:0] q_clamped;

  // Amplitude, one product for each half of it
  assign amplitude_high = 19'(shaped) * $signed({15'd0, pass_amplitude[7:4]});
  assign amplitude_low = 19'(shaped) * $signed({15'd0, pass_amplitude[3:0]});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a1_last <= 1'b0;
    end else if (step) begin
      a1_valid <= shaped_valid;
      if (shaped_valid) begin
        a1_last <= shaped_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && shaped_valid) begin
      a1_index <= shaped_index;
      a1_phase <= shaped_phase;
      a1_high <= amplitude_high;
      a1_low <= amplitude_low;
    end
  end

  // Halves joined, q = floor(y * amplitude / 64)
  assign scaled = {a1_high, 4'd0} + 23'(a1_low);

  // Carrier table, folded from a quarter wave
  assign cos_phase = a1_phase + 8'd64;
  assign sin_angle = a1_phase[6] ? 7'd64 - 7'(a1_phase[5:0]) : 7'(a1_phase[5:0]);
  assign cos_angle = cos_phase[6] ? 7'd64 - 7'(cos_phase[5:0]) : 7'(cos_phase[5:0]);

  sic_lane_sine_table u_sin (
    .angle(sin_angle),
    .value(sin_magnitude)
  );

  sic_lane_sine_table u_cos (
    .angle(cos_angle),
    .value(cos_magnitude)
  );

  assign sin_value = a1_phase[7] ? -$signed({1'b0, sin_magnitude}) : $signed({1'b0, sin_magnitude});
  assign cos_value = cos_phase[7] ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_last <= 1'b0;
    end else if (step) begin
      r1_valid <= a1_valid;
      if (a1_valid) begin
        r1_last <= a1_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && a1_valid) begin
      r1_index <= a1_index;
      r1_level <= scaled[22:6];
      r1_cos <= cos_value;
      r1_sin <= sin_value;
    end
  end

  // Rotation, upper and lower halves of the table value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
      r2_last <= 1'b0;
    end else if (step) begin
      r2_valid <= r1_valid;
      if (r1_valid) begin
        r2_last <= r1_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && r1_valid) begin
      r2_index <= r1_index;
      r2_i_high <= 22'(r1_level) * 22'($signed(r1_cos[9:5]));
      r2_i_low <= 22'(r1_level) * $signed({17'd0, r1_cos[4:0]});
      r2_q_high <= 22'(r1_level) * 22'($signed(r1_sin[9:5]));
      r2_q_low <= 22'(r1_level) * $signed({17'd0, r1_sin[4:0]});
    end
  end

  // Halves joined, floor of the product over 512
  assign i_full = {r2_i_high, 5'd0} + 27'(r2_i_low);
  assign q_full = {r2_q_high, 5'd0} + 27'(r2_q_low);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r3_last <= 1'b0;
    end else if (step) begin
      r3_valid <= r2_valid;
      if (r2_valid) begin
        r3_last <= r2_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && r2_valid) begin
      r3_index <= r2_index;
      r3_i <= i_full[26:9];
      r3_q <= q_full[26:9];
    end
  end

  // Clamp, then negate for a subtract
  always_comb begin
    if (r3_i > LIMIT) begin
      i_clamped = 16'sd32767;
    end else if (r3_i < -LIMIT) begin
      i_clamped = -16'sd32767;
    end else begin
      i_clamped = r3_i[15:0];
    end

    if (r3_q > LIMIT) begin
      q_clamped = 16'sd32767;
    end else if (r3_q < -LIMIT) begin
      q_clamped = -16'sd32767;
    end else begin
      q_clamped = r3_q[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_valid <= 1'b0;
      rotated_last <= 1'b0;
    end else if (step) begin
      rotated_valid <= r3_valid;
      if (r3_valid) begin
        rotated_last <= r3_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && r3_valid) begin
      rotated_index <= r3_index;
      rotated_i <= pass_sub ? -i_clamped : i_clamped;
      rotated_q <= pass_sub ? -q_clamped : q_clamped;
    end
  end

endmodule
