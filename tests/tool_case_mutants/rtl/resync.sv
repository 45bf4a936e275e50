// Reset synchronizer: ready rises on the second clock edge after rst_n releases
module resync (
  input  logic clk,
  input  logic rst_n,
  output logic ready
);

  logic stage1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      ready <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      ready <= stage1;
    end
  end

endmodule
