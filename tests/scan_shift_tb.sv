// Scan shift through every chain of the stitched lane netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 2;
  localparam real PERIOD = 40.0;

  // The netlist starts unknown and the reset stays off, so scan_out is unknown
  // until the first scan_in bit has passed every flop of its chain. The edge
  // count to the first known bit is then the chain's length.
  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clk = ~clk;

  sic_lane dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .desc_wvalid(1'b0),
    .desc_wslot(5'd0),
    .desc_wparams(56'd0),
    .llr_wvalid(1'b0),
    .llr_wlen(1'b0),
    .llr_wslot(5'd0),
    .llr_wbuf(1'b0),
    .llr_wword(5'd0),
    .llr_wdata(32'd0),
    .job_valid(1'b0),
    .job_slot(5'd0),
    .job_buf(1'b0),
    .job_sub(1'b0),
    .job_use(1'b0),
    .job_window(20'd0),
    .pass_end(),
    .pass_empty(),
    .commit_valid(1'b0),
    .commit_slot(5'd0),
    .cfg_valid(1'b0),
    .cfg_addr(3'd0),
    .cfg_data(32'd0),
    .upd_valid(),
    .upd_index(),
    .upd_i(),
    .upd_q(),
    .upd_last(),
    .upd_credit(1'b0)
  );

  int expected [CHAINS];
  int measured [CHAINS];
  int mismatches [CHAINS];
  bit sent [CHAINS][$];
  logic [31:0] pattern [CHAINS];
  int edges = 0;
  int errors = 0;

  // xorshift pattern, a different seed a chain
  function automatic logic [31:0] next_pattern(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    int longest;
    int flops;
    int total;
    longest = 0;
    total = 0;
    if (!$value$plusargs("scan_flops=%d", flops)) begin
      $error("scan: no count of scan flops (+scan_flops=N)");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = 0;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), expected[chain]) || expected[chain] <= 0) begin
        $error("scan: no length for chain %0d (+chain%0d_length=N)", chain, chain);
        $finish;
      end
      longest = expected[chain] > longest ? expected[chain] : longest;
      measured[chain] = 0;
      mismatches[chain] = 0;
      pattern[chain] = 32'h1234_5679 + 32'(chain) * 32'h9e37_79b9;
    end

    // Shift twice the longest chain and a little more, so every flop carries
    // both values and every bit that went in is seen at the other end
    while (edges < 2 * longest + 64) begin
      @(negedge clk);
      check_outputs();
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = next_pattern(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
    end
    @(negedge clk);
    check_outputs();

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] == 0) begin
        $display("scan: chain %0d gives no known bit in %0d shifts, length %0d", chain, edges, expected[chain]);
      end else begin
        $display("scan: chain %0d first bit out after %0d shifts, length %0d, %0d bits compared, %0d wrong",
                 chain, measured[chain], expected[chain], edges - expected[chain] + 1, mismatches[chain]);
      end
      if (measured[chain] != expected[chain] || mismatches[chain] != 0) begin
        errors++;
      end
      total += measured[chain];
    end
    $display("scan: %0d flops shifted through, %0d scan flops in the netlist", total, flops);
    if (total != flops) begin
      errors++;
    end
    if (errors != 0) begin
      $error("scan: FAIL");
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

  // What each edge shifts in
  always @(posedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain].push_back(scan_in[chain]);
    end
    edges++;
  end

  // After edge m, scan_out of a chain of length L shows the bit that went in
  // before edge m - L + 1
  task automatic check_outputs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured[chain] == 0 && edges > 0 && !$isunknown(scan_out[chain])) begin
        measured[chain] = edges;
      end
      if (edges >= expected[chain] && scan_out[chain] !== sent[chain][edges - expected[chain]]) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 5) begin
          $display("scan: chain %0d gives %b after %0d shifts, %b went in at shift %0d",
                   chain, scan_out[chain], edges, sent[chain][edges - expected[chain]], edges - expected[chain] + 1);
        end
      end
    end
  endtask

endmodule
