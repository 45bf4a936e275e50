// Self-checking testbench of sic_top against the reference model
`timescale 1ns/1ps

module sic_top_tb;
  import sic_bench_pkg::*;

  real period_ns = 8.68;
  real apb_period_ns = 20.0;
  logic clk = 0;
  logic apb_clk = 0;
  sic_bench bench;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd offset so the two clocks slide past each other
  initial begin
    #3.37;
    forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
  end

  sic_top_if bus (
    .clk(clk),
    .apb_clk(apb_clk)
  );

  sic_top dut (
    .clk(clk),
    .apb_clk(apb_clk),
    .rst_n(bus.rst_n),
    .apb_rst_n(bus.apb_rst_n),
    .scan_en(bus.scan_en),
    .scan_mode(bus.scan_mode),
    .scan_in(bus.scan_in),
    .scan_out(bus.scan_out),
    .seg_in_valid(bus.seg_in_valid),
    .seg_in_ready(bus.seg_in_ready),
    .seg_in_data(bus.seg_in_data),
    .seg_in_last(bus.seg_in_last),
    .seg_out_valid(bus.seg_out_valid),
    .seg_out_ready(bus.seg_out_ready),
    .seg_out_data(bus.seg_out_data),
    .seg_out_last(bus.seg_out_last),
    .desc_valid(bus.desc_valid),
    .desc_ready(bus.desc_ready),
    .desc_data(bus.desc_data),
    .llr_valid(bus.llr_valid),
    .llr_ready(bus.llr_ready),
    .llr_data(bus.llr_data),
    .llr_last(bus.llr_last),
    .res_req_valid(bus.res_req_valid),
    .res_req_ready(bus.res_req_ready),
    .res_req_addr(bus.res_req_addr),
    .res_rsp_valid(bus.res_rsp_valid),
    .res_rsp_ready(bus.res_rsp_ready),
    .res_rsp_data(bus.res_rsp_data),
    .apb_sel(bus.apb_sel),
    .apb_enable(bus.apb_enable),
    .apb_write(bus.apb_write),
    .apb_addr(bus.apb_addr),
    .apb_wdata(bus.apb_wdata),
    .apb_rdata(bus.apb_rdata),
    .apb_ready(bus.apb_ready),
    .apb_slverr(bus.apb_slverr)
  );

  initial begin
    bench = new(bus);
    bench.run();
  end

endmodule
