// A reset pulse between two clock edges, driven through a virtual interface
`timescale 1ns/1ps

interface resync_if;
  logic rst_n = 0;
endinterface

package resync_bench_pkg;
  class driver;
    virtual resync_if vif;
    function new(virtual resync_if bus);
      vif = bus;
    endfunction
    task release_reset();
      vif.rst_n = 1;
    endtask
    task pulse();
      vif.rst_n = 0;
      #2.0;
      vif.rst_n = 1;
    endtask
  endclass
endpackage

module resync_tb;
  import resync_bench_pkg::*;

  real period_ns = 10.0;
  logic clk = 0;
  logic ready;
  int errors = 0;
  resync_if bus ();
  driver drive;

  resync dut (
    .clk(clk),
    .rst_n(bus.rst_n),
    .ready(ready)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    drive = new(bus);
    #(3 * period_ns);
    drive.release_reset();
    repeat (4) @(posedge clk);
    @(negedge clk);
    #1.0;
    drive.pulse();
    @(posedge clk);
    #1.0;
    if (ready !== 1'b0) begin
      $display("ERROR: ready high at the first edge after the reset pulse");
      errors++;
    end
    @(posedge clk);
    #1.0;
    if (ready !== 1'b1) begin
      $display("ERROR: ready low at the second edge after the reset pulse");
      errors++;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(200 * period_ns);
    $display("BENCH FAIL: watchdog");
    $finish;
  end
endmodule
