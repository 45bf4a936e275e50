// STICKY of the register block alone, with accesses placed in exact core cycles
`timescale 1ns/1ps

module sticky_clip_tb;
  import sic_pkg::*;

  localparam real PERIOD = 8.68;
  localparam int TIMEOUT_CYCLES = 5000;
  localparam int ACK_LIMIT = 16;
  localparam int LEAD_CYCLES = 24;
  localparam int FLAG_CYCLES = 8;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_JOB = 12'h010;
  localparam logic [11:0] REG_STICKY = 12'h014;
  localparam logic [31:0] ID_VALUE = 32'h5349_4302;

  localparam logic [3:0] DESC_ERROR = 4'b0001;
  localparam logic [3:0] SEG_ERROR = 4'b0010;
  localparam logic [3:0] JOB_ERROR = 4'b0100;
  localparam logic [3:0] CLIP = 4'b1000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic        apb_req = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic        apb_write = 1'b0;
  logic        apb_ack;
  logic [31:0] apb_rdata;
  logic        apb_slverr;

  logic seg_error = 1'b0;
  logic desc_error = 1'b0;
  logic clip = 1'b0;

  logic                    job_write;
  logic [1:0]              job_lane;
  logic [4:0]              job_slot;
  logic                    job_sub;
  logic                    job_last;
  logic [19:0]             job_window;
  logic [1:0]              read_lane;
  logic                    control_load;
  logic                    control_unload;
  logic                    control_read_open;
  logic                    read_open_pulse;
  logic [LANES-1:0]        cfg_valid;
  logic [2:0]              cfg_addr;
  logic [31:0]             cfg_data;
  logic [LANES-1:0]        cfg_pending;

  always #(PERIOD / 2.0) clk = ~clk;

  // No job traffic: empty queues, nothing busy, nothing finishing
  sic_regs dut (
    .clk(clk),
    .rst_n(rst_n),
    .apb_req(apb_req),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_write(apb_write),
    .apb_ack(apb_ack),
    .apb_rdata(apb_rdata),
    .apb_slverr(apb_slverr),
    .job_write(job_write),
    .job_lane(job_lane),
    .job_slot(job_slot),
    .job_sub(job_sub),
    .job_last(job_last),
    .job_window(job_window),
    .queue_count('0),
    .read_lane(read_lane),
    .read_busy('0),
    .read_ready('0),
    .finish_valid('0),
    .finish_slot('0),
    .idle(1'b1),
    .read_taking(1'b0),
    .read_waiting(1'b0),
    .unload_running(1'b0),
    .unload_done(1'b0),
    .control_load(control_load),
    .control_unload(control_unload),
    .control_read_open(control_read_open),
    .read_open_pulse(read_open_pulse),
    .load_done(1'b0),
    .seg_error(seg_error),
    .desc_error(desc_error),
    .clip(clip),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_pending(cfg_pending)
  );

  // Cycle k runs from rising edge k to rising edge k+1. The bench drives and
  // samples on the falling edge, so an input driven in cycle k is taken at
  // the edge that ends it.
  longint cycle = 0;
  int errors = 0;
  int accesses = 0;
  int ack_edges = 0;

  always @(posedge clk) cycle++;

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("sticky-clip: %s", message);
    end
  endtask

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // One access on the request and acknowledge handshake. The request is
  // raised so that the access is decoded in cycle decode, and the
  // acknowledge must first be seen high in cycle decode+1. A negative decode
  // raises the request in the current cycle and measures ack_edges.
  task automatic access(input string name, input logic write, input logic [11:0] addr,
                        input logic [31:0] data, input longint decode,
                        output logic [31:0] rdata, output logic slverr);
    longint raised;
    longint expected;
    longint seen;

    if (decode >= 0) begin
      raised = decode - ack_edges + 1;
      if (raised < cycle) begin
        fail($sformatf("%s: cycle %0d is too late to raise the request", name, raised));
        raised = cycle;
      end
      wait_cycle(raised);
    end
    raised = cycle;
    expected = decode + 1;

    apb_req = 1'b1;
    apb_write = write;
    apb_addr = addr;
    apb_wdata = data;

    do begin
      @(negedge clk);
      if (apb_ack !== 1'b0 && apb_ack !== 1'b1) begin
        fail($sformatf("%s: apb_ack is unknown in cycle %0d", name, cycle));
      end
      if (cycle - raised > ACK_LIMIT) begin
        $error("sticky-clip: FAIL, %s has no acknowledge %0d cycles after the request", name, ACK_LIMIT);
        $finish;
      end
    end while (apb_ack !== 1'b1);
    seen = cycle;
    accesses++;

    if (decode < 0) begin
      ack_edges = int'(seen - raised);
    end else if (seen != expected) begin
      fail($sformatf("%s: acknowledge first high in cycle %0d, %0d edges after the request, expected cycle %0d",
                     name, seen, seen - raised, expected));
    end

    rdata = apb_rdata;
    slverr = apb_slverr;
    apb_req = 1'b0;

    do begin
      @(negedge clk);
      if (cycle - seen > ACK_LIMIT) begin
        $error("sticky-clip: FAIL, %s: apb_ack stays high %0d cycles after the request fell", name, ACK_LIMIT);
        $finish;
      end
    end while (apb_ack !== 1'b0);
  endtask

  // Accesses placed in a given cycle, and checked for no error
  task automatic read_at(string name, logic [11:0] addr, longint decode, output logic [31:0] rdata);
    logic slverr;
    access(name, 1'b0, addr, '0, decode, rdata, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("%s: read of 0x%03h ends with slverr %b", name, addr, slverr));
    end
  endtask

  task automatic write_at(string name, logic [11:0] addr, logic [31:0] data, longint decode);
    logic [31:0] rdata;
    logic slverr;
    access(name, 1'b1, addr, data, decode, rdata, slverr);
    if (slverr !== 1'b0) begin
      fail($sformatf("%s: write of 0x%08h to 0x%03h ends with slverr %b", name, data, addr, slverr));
    end
  endtask

  // Decode cycle of a request raised in the next cycle
  function automatic longint soon();
    return cycle + ack_edges;
  endfunction

  task automatic sticky(string name, output logic [3:0] bits);
    logic [31:0] rdata;
    read_at(name, REG_STICKY, soon(), rdata);
    bits = rdata[3:0];
  endtask

  task automatic expect_sticky(string name, logic [3:0] expected);
    logic [3:0] bits;
    sticky(name, bits);
    if (bits !== expected) begin
      fail($sformatf("%s: STICKY[3:0] reads %b, expected %b", name, bits, expected));
    end
  endtask

  task automatic clear(string name, logic [31:0] data);
    write_at(name, REG_STICKY, data, soon());
  endtask

  // One-cycle input pulses, high in cycle n only
  task automatic clip_pulse(longint n);
    wait_cycle(n);
    clip = 1'b1;
    @(negedge clk);
    clip = 1'b0;
  endtask

  task automatic error_pulse(logic [3:0] which);
    desc_error = which[0];
    seg_error = which[1];
    @(negedge clk);
    desc_error = 1'b0;
    seg_error = 1'b0;
    repeat (FLAG_CYCLES) @(negedge clk);
  endtask

  task automatic set_clip();
    clip_pulse(cycle);
    repeat (2) @(negedge clk);
  endtask

  task automatic start_clear(string name);
    clear({name, ", clear before the trial"}, 32'h8);
    expect_sticky({name, ", bit 3 clear before the trial"}, 4'b0000);
  endtask

  // A JOB write with a slot of DESC_ENTRIES or more
  task automatic job_error(string name);
    logic [31:0] rdata;
    logic slverr;
    access({name, ", JOB to slot 31"}, 1'b1, REG_JOB, 32'h0000_007C, soon(), rdata, slverr);
    if (slverr !== 1'b1) begin
      fail($sformatf("%s: JOB write to slot 31 ends with slverr %b, expected 1", name, slverr));
    end
  endtask

  function automatic string relative(int offset);
    if (offset == 0) begin
      return "n";
    end
    return $sformatf("n%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  // A STICKY read decoded at offset from the clip cycle n, in a trial of its own
  task automatic read_trial(int offset, logic expected);
    string name;
    longint n;
    logic [31:0] rdata;

    name = {"read decoded in cycle ", relative(offset)};
    start_clear(name);
    n = cycle + LEAD_CYCLES;
    fork
      clip_pulse(n);
      read_at(name, REG_STICKY, n + offset, rdata);
    join
    if (rdata[3] !== expected) begin
      fail($sformatf("latency: STICKY %s (clip pulse in cycle n) returns bit 3 = %b, expected %b",
                     name, rdata[3], expected));
    end
    $display("sticky-clip: %s returns bit 3 = %b", name, rdata[3]);
    expect_sticky({name, ", bit 3 after the pulse"}, CLIP);
  endtask

  // A clear of bit 3 decoded at offset from the clip cycle n, with the bit
  // set or clear before it
  task automatic clear_trial(string case_name, int offset, logic was_set, logic expected);
    string name;
    longint n;
    logic [3:0] bits;

    name = $sformatf("clear decoded in cycle %s with bit 3 = %b", relative(offset), was_set);
    start_clear(name);
    if (was_set) begin
      set_clip();
      expect_sticky({name, ", bit 3 set before the trial"}, CLIP);
    end
    n = cycle + LEAD_CYCLES;
    fork
      clip_pulse(n);
      write_at(name, REG_STICKY, 32'h8, n + offset);
    join
    sticky({name, ", read after it"}, bits);
    if (bits[3] !== expected) begin
      fail($sformatf("%s: %s (clip pulse in cycle n) leaves bit 3 = %b, expected %b",
                     case_name, name, bits[3], expected));
    end
    $display("sticky-clip: %s leaves bit 3 = %b", name, bits[3]);
  endtask

  // A write to STICKY with bit 3 set, and the bits it must leave
  task automatic write_trial(logic [31:0] data, logic [3:0] set, logic [3:0] expected);
    string name;
    name = $sformatf("write of 0x%08h over STICKY[3:0] = %b", data, set);
    clear({name, ", clear first"}, 32'hF);
    if (set[0] || set[1]) begin
      error_pulse(set);
    end
    if (set[2]) begin
      job_error(name);
    end
    if (set[3]) begin
      set_clip();
    end
    expect_sticky({name, ", before the write"}, set);
    clear(name, data);
    expect_sticky({name, ", after the write"}, expected);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > TIMEOUT_CYCLES) begin
        $error("sticky-clip: FAIL, no end after %0d cycles", cycle);
        $finish;
      end
    end
  end

  initial begin
    logic [31:0] rdata;
    logic slverr;

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Acknowledge latency, from the first access
    access("ID read", 1'b0, REG_ID, '0, -1, rdata, slverr);
    $display("sticky-clip: acknowledge %0d edges after the request", ack_edges);
    if (ack_edges < 2 || ack_edges > ACK_LIMIT) begin
      $error("sticky-clip: FAIL, acknowledge %0d edges after the request cannot place accesses", ack_edges);
      $finish;
    end
    if (rdata !== ID_VALUE || slverr !== 1'b0) begin
      fail($sformatf("ID reads 0x%08h with slverr %b, expected 0x%08h", rdata, slverr, ID_VALUE));
    end
    read_at("ID read placed", REG_ID, soon() + 3, rdata);
    if (rdata !== ID_VALUE) begin
      fail($sformatf("ID read placed reads 0x%08h, expected 0x%08h", rdata, ID_VALUE));
    end
    expect_sticky("STICKY after reset", 4'b0000);

    // Latency from the clip cycle
    read_trial(0, 1'b0);
    read_trial(1, 1'b1);
    read_trial(2, 1'b1);

    // Set against clear
    clear_trial("set against clear", 0, 1'b1, 1'b1);
    clear_trial("set against clear", 0, 1'b0, 1'b1);
    clear_trial("clear after the set", 1, 1'b1, 1'b0);
    clear_trial("clear before the set", -1, 1'b1, 1'b1);

    // Write-1-to-clear
    write_trial(32'h0000_0000, CLIP, CLIP);
    write_trial(32'h0000_0007, CLIP, CLIP);
    write_trial(32'hFFFF_FFF7, CLIP, CLIP);
    write_trial(32'h0000_0008, CLIP, 4'b0000);
    write_trial(32'h0000_000F, CLIP, 4'b0000);
    write_trial(32'h0000_0000, DESC_ERROR, DESC_ERROR);
    write_trial(32'h0000_0000, SEG_ERROR, SEG_ERROR);
    write_trial(32'h0000_0000, JOB_ERROR, JOB_ERROR);
    write_trial(32'h0000_0008, 4'b1111, 4'b0111);
    write_trial(32'hFFFF_FFF7, 4'b1111, 4'b1000);
    write_trial(32'h0000_0001, 4'b1111, 4'b1110);
    write_trial(32'h0000_0002, 4'b1111, 4'b1101);
    write_trial(32'h0000_0004, 4'b1111, 4'b1011);
    write_trial(32'h0000_000F, 4'b1111, 4'b0000);

    // Core reset with every bit set
    clear("core reset, clear first", 32'hF);
    error_pulse(DESC_ERROR | SEG_ERROR);
    job_error("core reset");
    set_clip();
    expect_sticky("core reset, before it", 4'b1111);
    core_reset();
    expect_sticky("core reset, after it", 4'b0000);
    read_at("ID read after the core reset", REG_ID, soon(), rdata);
    if (rdata !== ID_VALUE) begin
      fail($sformatf("ID read after the core reset reads 0x%08h, expected 0x%08h", rdata, ID_VALUE));
    end

    $display("sticky-clip: %0d accesses, acknowledge measured at %0d edges after the request", accesses, ack_edges);
    if (errors != 0) begin
      $error("sticky-clip: FAIL, %0d errors", errors);
    end else begin
      $display("sticky-clip: PASS");
    end
    $finish;
  end

endmodule
