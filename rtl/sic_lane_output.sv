// Lane output register and update credits
module sic_lane_output
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rotated_valid,
  input  logic [11:0] rotated_index,
  input  logic [15:0] rotated_i,
  input  logic [15:0] rotated_q,
  input  logic        rotated_last,
  input  logic        empty_done,
  input  logic        credit,

  output logic        step,

  output logic        upd_valid,
  output logic [11:0] upd_index,
  output logic [15:0] upd_i,
  output logic [15:0] upd_q,
  output logic        upd_last,
  output logic        pass_end,
  output logic        pass_empty
);

  localparam int CREDIT_BITS = $clog2(LANE_CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic                   send;

  // A credit returned in this cycle can be spent in it, which keeps the loop
  // at four cycles. The whole datapath holds while the last stage waits.
  assign send = rotated_valid && (credits != '0 || credit);
  assign step = !rotated_valid || send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(LANE_CREDITS);
    end else if (send && !credit) begin
      credits <= credits - 1'b1;
    end else if (credit && !send) begin
      credits <= credits + 1'b1;
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_index <= '0;
      upd_i <= '0;
      upd_q <= '0;
      upd_last <= 1'b0;
      pass_end <= 1'b0;
      pass_empty <= 1'b0;
    end else begin
      upd_valid <= send;
      upd_last <= send && rotated_last;
      if (send) begin
        upd_index <= rotated_index;
        upd_i <= rotated_i;
        upd_q <= rotated_q;
      end
      pass_end <= (upd_valid && upd_last) || empty_done;
      pass_empty <= empty_done;
    end
  end

  // Never more credits than queue entries in the top
  assert property (@(posedge clk) disable iff (!rst_n) credit |-> send || credits < CREDIT_BITS'(LANE_CREDITS));

endmodule
