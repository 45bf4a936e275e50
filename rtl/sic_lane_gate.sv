// Lane clock gate enables. Each enable comes from a register that loads at the
// same edge as the command register it serves, so the gate passes the next
// edge, at which the lane samples the command. A gate stays open 16 cycles
// after its lane's last activity to let the lane drain its own pipeline.
module sic_lane_gate
  import sic_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] jobs,
  input  logic [LANES-1:0] desc_pending,
  input  logic [LANES-1:0] llr_pending,
  input  logic [LANES-1:0] cfg_pending,
  input  logic [LANES-1:0] datapath_active,
  output logic [LANES-1:0] enable
);

  // sixteen cycles, the one that loads the count included
  localparam logic [3:0] HOLD = 4'd15;

  logic [LANES-1:0]      active;
  logic [LANES-1:0][3:0] hold;

  assign active = jobs | desc_pending | llr_pending | cfg_pending | datapath_active;

  // The gates are open in reset. A two-state simulator that starts with the
  // reset already low never sees its falling edge, and the lanes' registers
  // then take their reset values only on a clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= {LANES{HOLD}};
      enable <= '1;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (active[l]) begin
          hold[l] <= HOLD;
        end else if (hold[l] != 4'd0) begin
          hold[l] <= hold[l] - 4'd1;
        end
        enable[l] <= active[l] || hold[l] != 4'd0;
      end
    end
  end

endmodule
