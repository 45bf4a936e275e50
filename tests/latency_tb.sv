// Cycles from a lane's output register to the bank write, one pass without contention
`timescale 1ns/1ps

module latency_tb;
  import sic_pkg::*;

  localparam real PERIOD = 8.68;
  localparam real APB_PERIOD = 20.0;
  localparam int LIMIT = 7;
  localparam int TIMEOUT_CYCLES = 20000;

  // One LLR word holds four symbols, and a symbol covers 512 samples
  localparam int SYMBOLS = 4;
  localparam int UPDATES = 512 * SYMBOLS;

  localparam logic [11:0] REG_JOB = 12'h010;
  localparam logic [19:0] START = 20'h0_1000;

  int lane = 0;
  int slot = 3;

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic rst_n = 1'bx;
  logic apb_rst_n = 1'bx;

  logic        desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic        desc_ready;
  logic        llr_valid = 1'b0;
  logic [31:0] llr_data = '0;
  logic        llr_last = 1'b0;
  logic        llr_ready;

  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;

  logic [11:0] scan_out;
  logic        seg_in_ready;
  logic        seg_out_valid;
  logic [63:0] seg_out_data;
  logic        seg_out_last;
  logic        res_req_ready;
  logic        res_rsp_valid;
  logic [63:0] res_rsp_data;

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
    .seg_out_ready(1'b1),
    .seg_out_data(seg_out_data),
    .seg_out_last(seg_out_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .llr_data(llr_data),
    .llr_last(llr_last),
    .res_req_valid(1'b0),
    .res_req_ready(res_req_ready),
    .res_req_addr(11'd0),
    .res_rsp_valid(res_rsp_valid),
    .res_rsp_ready(1'b1),
    .res_rsp_data(res_rsp_data),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr)
  );

  // Updates in flight, oldest first, one queue a bank
  typedef struct {
    int lane;
    int row;
    longint cycle;
  } update_t;

  update_t in_flight [BANKS][$];
  longint cycle = 0;
  int issued = 0;
  int written = 0;
  int errors = 0;
  int worst = 0;
  int best = 1000;
  int last_seen = 0;

  always @(posedge clk) cycle++;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("latency: %s", message);
    end
  endtask

  // Output register of a lane, sampled in the cycle after the edge that loaded it
  task automatic lane_output(int source, logic valid, logic [11:0] index, logic last);
    update_t update;
    if (valid === 1'b1) begin
      update.lane = source;
      update.row = int'(index[11:3]);
      update.cycle = cycle;
      in_flight[index[2:0]].push_back(update);
      issued++;
      if (last === 1'b1) begin
        last_seen++;
      end
    end else if (valid !== 1'b0) begin
      fail($sformatf("u_lane%0d upd_valid is unknown", source));
    end
  endtask

  // Write port of a bank macro. The macro takes the write at the next edge.
  task automatic bank_write(int bank, logic enable, logic [8:0] row, logic [1:0] source);
    update_t update;
    int cycles;
    if (enable === 1'b1) begin
      written++;
      if (in_flight[bank].size() == 0) begin
        fail($sformatf("bank %0d writes row %0d with no update in flight", bank, row));
        return;
      end
      update = in_flight[bank].pop_front();
      if (update.row != int'(row) || update.lane != int'(source)) begin
        fail($sformatf("bank %0d writes row %0d of lane %0d, the oldest update is row %0d of lane %0d",
                       bank, row, source, update.row, update.lane));
      end
      cycles = int'(cycle + 1 - update.cycle);
      worst = cycles > worst ? cycles : worst;
      best = cycles < best ? cycles : best;
      if (cycles > LIMIT) begin
        fail($sformatf("bank %0d row %0d written %0d cycles after the lane output", bank, row, cycles));
      end
    end else if (enable !== 1'b0) begin
      fail($sformatf("bank %0d write enable is unknown", bank));
    end
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      lane_output(0, dut.u_lane0.upd_valid, dut.u_lane0.upd_index, dut.u_lane0.upd_last);
      lane_output(1, dut.u_lane1.upd_valid, dut.u_lane1.upd_index, dut.u_lane1.upd_last);
      lane_output(2, dut.u_lane2.upd_valid, dut.u_lane2.upd_index, dut.u_lane2.upd_last);
      lane_output(3, dut.u_lane3.upd_valid, dut.u_lane3.upd_index, dut.u_lane3.upd_last);
      bank_write(0, dut.u_dp.u_bank0.u_ram.write_en, dut.u_dp.u_bank0.u_ram.write_addr, dut.u_dp.u_bank0.sum_lane);
      bank_write(1, dut.u_dp.u_bank1.u_ram.write_en, dut.u_dp.u_bank1.u_ram.write_addr, dut.u_dp.u_bank1.sum_lane);
      bank_write(2, dut.u_dp.u_bank2.u_ram.write_en, dut.u_dp.u_bank2.u_ram.write_addr, dut.u_dp.u_bank2.sum_lane);
      bank_write(3, dut.u_dp.u_bank3.u_ram.write_en, dut.u_dp.u_bank3.u_ram.write_addr, dut.u_dp.u_bank3.sum_lane);
      bank_write(4, dut.u_dp.u_bank4.u_ram.write_en, dut.u_dp.u_bank4.u_ram.write_addr, dut.u_dp.u_bank4.sum_lane);
      bank_write(5, dut.u_dp.u_bank5.u_ram.write_en, dut.u_dp.u_bank5.u_ram.write_addr, dut.u_dp.u_bank5.sum_lane);
      bank_write(6, dut.u_dp.u_bank6.u_ram.write_en, dut.u_dp.u_bank6.u_ram.write_addr, dut.u_dp.u_bank6.sum_lane);
      bank_write(7, dut.u_dp.u_bank7.u_ram.write_en, dut.u_dp.u_bank7.u_ram.write_addr, dut.u_dp.u_bank7.sum_lane);
    end
  end

  // Port drivers
  task automatic apb_write_word(logic [11:0] addr, logic [31:0] data);
    @(negedge apb_clk);
    apb_sel = 1'b1;
    apb_write = 1'b1;
    apb_addr = addr;
    apb_wdata = data;
    @(negedge apb_clk);
    apb_enable = 1'b1;
    do @(posedge apb_clk); while (apb_ready !== 1'b1);
    if (apb_slverr !== 1'b0) begin
      fail($sformatf("APB write to 0x%03h ends with an error", addr));
    end
    @(negedge apb_clk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic send_descriptor(logic [63:0] word);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = word;
    do @(posedge clk); while (desc_ready !== 1'b1);
    @(negedge clk);
    desc_valid = 1'b0;
  endtask

  task automatic send_llr(logic [31:0] word, logic last);
    @(negedge clk);
    llr_valid = 1'b1;
    llr_data = word;
    llr_last = last;
    do @(posedge clk); while (llr_ready !== 1'b1);
    @(negedge clk);
    llr_valid = 1'b0;
    llr_last = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (cycle > TIMEOUT_CYCLES) begin
        $error("latency: FAIL, no end after %0d cycles, %0d of %0d updates written", cycle, written, UPDATES);
        $finish;
      end
    end
  end

  // One subtract pass of a four-symbol packet that starts at the window base,
  // so every window sample from 0 to 2047 takes one update
  initial begin
    void'($value$plusargs("lane=%d", lane));

    #1;
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1.3;
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (10) @(posedge clk);

    // lane, slot, start, freq 0, phase 0, amplitude 64, weight 32
    send_descriptor({2'(lane), 5'(slot), START, 12'd0, 10'd0, 8'd64, 6'd32, 1'b0});

    // header: first word 0, completes the buffer; then four LLRs
    send_llr({2'(lane), 5'(slot), 5'd0, 1'b1, 19'd0}, 1'b0);
    send_llr({8'sd90, -8'sd60, 8'sd30, -8'sd120}, 1'b1);

    // subtract, last window, window base at the packet start
    apb_write_word(REG_JOB, {3'd0, START, 1'b1, 1'b1, 5'(slot), 2'(lane)});

    wait (written >= UPDATES && last_seen != 0);
    repeat (20) @(posedge clk);

    for (int bank = 0; bank < BANKS; bank++) begin
      if (in_flight[bank].size() != 0) begin
        fail($sformatf("%0d updates of bank %0d never written", in_flight[bank].size(), bank));
      end
    end
    if (issued != UPDATES || written != UPDATES) begin
      fail($sformatf("%0d updates issued and %0d written, expected %0d", issued, written, UPDATES));
    end

    $display("latency: lane %0d, %0d updates, %0d to %0d cycles from lane output to bank write, limit %0d",
             lane, written, best, worst, LIMIT);
    $display("FIGURE latency_cycles %0d", worst);
    if (errors != 0) begin
      $error("latency: FAIL, %0d errors", errors);
    end else begin
      $display("latency: PASS");
    end
    $finish;
  end

endmodule
