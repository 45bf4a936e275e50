// Control outputs of sic_top known after reset, from an unknown power-up state
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 8.68;
  localparam real APB_PERIOD = 20.0;
  localparam int RESET_CYCLES = 10;
  localparam int IDLE_CYCLES = 400;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;

  // The resets come up unknown, as at power-up, and are asserted before the
  // first clock edge
  logic rst_n = 1'bx;
  logic apb_rst_n = 1'bx;

  logic        seg_out_ready = 1'b0;
  logic        res_rsp_ready = 1'b0;

  logic [11:0] scan_out;
  logic        seg_in_ready;
  logic        seg_out_valid;
  logic [63:0] seg_out_data;
  logic        seg_out_last;
  logic        desc_ready;
  logic        llr_ready;
  logic        res_req_ready;
  logic        res_rsp_valid;
  logic [63:0] res_rsp_data;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  always #(PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.37;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  sic_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(12'd0),
    .scan_out(scan_out),
    .seg_in_valid(1'b0),
    .seg_in_ready(seg_in_ready),
    .seg_in_data(64'd0),
    .seg_in_last(1'b0),
    .seg_out_valid(seg_out_valid),
    .seg_out_ready(seg_out_ready),
    .seg_out_data(seg_out_data),
    .seg_out_last(seg_out_last),
    .desc_valid(1'b0),
    .desc_ready(desc_ready),
    .desc_data(64'd0),
    .llr_valid(1'b0),
    .llr_ready(llr_ready),
    .llr_data(32'd0),
    .llr_last(1'b0),
    .res_req_valid(1'b0),
    .res_req_ready(res_req_ready),
    .res_req_addr(11'd0),
    .res_rsp_valid(res_rsp_valid),
    .res_rsp_ready(res_rsp_ready),
    .res_rsp_data(res_rsp_data),
    .apb_sel(1'b0),
    .apb_enable(1'b0),
    .apb_write(1'b0),
    .apb_addr(12'd0),
    .apb_wdata(32'd0),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  int unknowns = 0;
  int core_checked = 0;
  int apb_checked = 0;
  bit core_watch = 0;
  bit apb_watch = 0;

  // Core ports and lane outputs, once a cycle
  always @(negedge clk) begin
    if (core_watch) begin
      core_checked++;
      for (int chain = 0; chain < 12; chain++) begin
        check_bit($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
      check_bit("seg_in_ready", seg_in_ready);
      check_bit("seg_out_valid", seg_out_valid);
      check_bit("seg_out_last", seg_out_last);
      check_bit("desc_ready", desc_ready);
      check_bit("llr_ready", llr_ready);
      check_bit("res_req_ready", res_req_ready);
      check_bit("res_rsp_valid", res_rsp_valid);
      check_bit("u_lane0.upd_valid", dut.u_lane0.upd_valid);
      check_bit("u_lane0.pass_end", dut.u_lane0.pass_end);
      check_bit("u_lane1.upd_valid", dut.u_lane1.upd_valid);
      check_bit("u_lane1.pass_end", dut.u_lane1.pass_end);
      check_bit("u_lane2.upd_valid", dut.u_lane2.upd_valid);
      check_bit("u_lane2.pass_end", dut.u_lane2.pass_end);
      check_bit("u_lane3.upd_valid", dut.u_lane3.upd_valid);
      check_bit("u_lane3.pass_end", dut.u_lane3.pass_end);
`ifdef CLIP_FLAGS
      // the banks' clip flags and STICKY.clip, by the nets of their outputs
      // in the routed netlist
      check_bit("u_dp.u_bank0.sum_clip", dut.\u_dp.u_bank0.sum_clip );
      check_bit("u_dp.u_bank1.sum_clip", dut.\u_dp.u_bank1.sum_clip );
      check_bit("u_dp.u_bank2.sum_clip", dut.\u_dp.u_bank2.sum_clip );
      check_bit("u_dp.u_bank3.sum_clip", dut.\u_dp.u_bank3.sum_clip );
      check_bit("u_dp.u_bank4.sum_clip", dut.\u_dp.u_bank4.sum_clip );
      check_bit("u_dp.u_bank5.sum_clip", dut.\u_dp.u_bank5.sum_clip );
      check_bit("u_dp.u_bank6.sum_clip", dut.\u_dp.u_bank6.sum_clip );
      check_bit("u_dp.u_bank7.sum_clip", dut.\u_dp.u_bank7.sum_clip );
      check_bit("u_regs.sticky_clip", dut.\u_regs.sticky_clip );
`endif
    end
  end

  // APB outputs, once an APB cycle
  always @(negedge apb_clk) begin
    if (apb_watch) begin
      apb_checked++;
      check_bit("apb_ready", apb_ready);
      check_bit("apb_slverr", apb_slverr);
    end
  end

  // Report the first few, count them all
  task automatic check_bit(string name, logic value);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("reset-x: %s is unknown at %t", name, $realtime);
      end
    end
  endtask

  // Reset both domains, release them and watch with idle inputs. The first half
  // runs with the output ports' readies low, so a valid held for a ready
  // keeps whatever it had, and the second half with them high.
  initial begin
    $timeformat(-9, 2, " ns", 0);
    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.3;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    fork
      begin
        repeat (2) @(posedge clk);
        core_watch = 1;
      end
      begin
        repeat (2) @(posedge apb_clk);
        apb_watch = 1;
      end
    join

    repeat (IDLE_CYCLES / 2) @(posedge clk);
    seg_out_ready = 1'b1;
    res_rsp_ready = 1'b1;
    repeat (IDLE_CYCLES / 2) @(posedge clk);

    $display("reset-x: %0d core cycles and %0d APB cycles checked, %0d unknown control outputs",
             core_checked, apb_checked, unknowns);
    if (unknowns != 0 || core_checked < IDLE_CYCLES || apb_checked < 100) begin
      $error("reset-x: FAIL");
    end else begin
      $display("reset-x: PASS");
    end
    $finish;
  end

endmodule
