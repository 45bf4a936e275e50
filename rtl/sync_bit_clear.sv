// Two-flop synchronizer for one level signal, whose first stage a second
// reset also clears
module sync_bit_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_n,
  input  logic data_in,
  output logic data_out
);

  logic stage1;
  logic stage2;
  logic stage1_rst_n;

  // The clear empties only the first stage: the second has a full clock
  // cycle to settle from a clear that lands near its edge, so nothing after
  // it sees the clear arrive asynchronously.
  assign stage1_rst_n = rst_n & clear_n;

  always_ff @(posedge clk or negedge stage1_rst_n) begin
    if (!stage1_rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= data_in;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2 <= 1'b0;
    end else begin
      stage2 <= stage1;
    end
  end

  assign data_out = stage2;

endmodule
