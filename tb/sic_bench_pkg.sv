// Testbench of sic_top: port drivers, monitors, checks and the runs
`timescale 1ns/1ps

package sic_bench_pkg;
  import sic_ref_pkg::*;

  // Register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_CONTROL = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_JOB = 12'h010;
  localparam logic [11:0] REG_STICKY = 12'h014;
  localparam logic [11:0] REG_DONE = 12'h040;
  localparam logic [11:0] REG_BUSY = 12'h060;
  localparam logic [11:0] REG_READY = 12'h080;
  localparam logic [11:0] REG_CODE = 12'h100;

  localparam int STATUS_IDLE = 12;
  localparam int STATUS_READ_OPEN = 13;
  localparam int STATUS_READ_WAIT = 14;
  localparam int STATUS_UNLOAD = 15;
  localparam int STATUS_LOAD = 16;

  localparam logic [31:0] ID_VALUE = 32'h5349_4302;

  localparam int STICKY_DESC_ERROR = 0;
  localparam int STICKY_SEG_ERROR = 1;
  localparam int STICKY_JOB_ERROR = 2;
  localparam int STICKY_CLIP = 3;

  localparam int BEATS = 2048;

  // Cycles without contention
  localparam int READ_LATENCY = 7;
  localparam int HEADER_TO_START = 4;
  localparam int START_TO_FIRST_UPDATE = 23;
  localparam int UPDATE_TO_WRITE = 6;
  localparam int WRITE_TO_FINISH = 2;
  localparam int FINISH_TO_START = 2;
  localparam int FINISH_TO_READ = 2;
  localparam int UPDATE_TO_READ = 3;
  localparam int HEADER_CYCLES = 3;
  localparam int SYNC_EDGES = 2;

  class sic_bench;
    virtual sic_top_if vif;

    // Run options
    string test_name = "smoke";
    int seed = 1;
    real period_ns = 8.68;
    real apb_period_ns = 20.0;
    longint timeout_cycles = 400000;

    function new(virtual sic_top_if bus);
      vif = bus;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("period_ns=%f", period_ns));
      void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
      void'($value$plusargs("timeout_cycles=%d", timeout_cycles));
      for (int i = 0; i < WINDOW; i++)
        alternative_valid[i] = 0;
      model = new(16);
      rng = new(longint'(seed));
      handshake_rng = new(longint'(seed) + 64'd1000003);
    endfunction

    // Bench state
    sic_model model;
    random_source rng;
    random_source handshake_rng;
    int errors = 0;
    int checks = 0;
    longint cycle = 0;
    int desc_entries = 16;
    int slot_words = 16;
    bit expect_order_hazards = 0;
    string stage = "reset";

    function void fail(string message);
      errors++;
      if (errors <= 40)
        $display("[%0t] ERROR: %s", $time, message);
    endfunction

    function void check(bit condition, string message);
      checks++;
      if (!condition)
        fail(message);
    endfunction

    function void figure(string name, real value);
      $display("FIGURE %s %0.4f", name, value);
    endfunction

    task finish_bench();
      int total;
      total = errors + model.errors;
      if (model.order_hazards != 0 && !expect_order_hazards) begin
        $display("ERROR: stimulus reached %0d samples where the update order could saturate", model.order_hazards);
        total++;
      end
      $display("checks %0d, bench errors %0d, model errors %0d, saturated adds %0d",
               checks, errors, model.errors, model.saturations);
      if (total == 0 && checks > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors, %0d checks", test_name, total, checks);
      $finish;
    endtask

    // A failed wait ends the run through this one process
    bit abort_requested = 0;

    task watch_abort();
      wait (abort_requested);
      finish_bench();
    endtask

    // Watchdog
    task watchdog();
      wait (cycle >= timeout_cycles);
      $display("ERROR: watchdog expired after %0d cycles in test %s while %s", cycle, test_name, stage);
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    endtask

    task wait_cycles(int count);
      repeat (count)
        @(posedge vif.clk);
    endtask

    // APB master

    typedef struct {
      bit write;
      logic [11:0] addr;
      logic [31:0] data;
      bit back_to_back;
    } apb_request_t;

    typedef struct {
      logic [31:0] rdata;
      bit slverr;
      bit aborted;
      realtime started;
      realtime ended;
    } apb_result_t;

    // One process makes every access; callers queue a request and wait for their ticket
    apb_request_t apb_requests[$];
    apb_result_t apb_results[int];
    int apb_issued = 0;
    int apb_completed = 0;
    event apb_done;

    task apb_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                              output logic [31:0] rdata, output bit slverr, output bit aborted);
      apb_result_t result;
      apb_access_timed(write, addr, data, result);
      rdata = result.rdata;
      slverr = result.slverr;
      aborted = result.aborted;
    endtask

    // The same, giving when the setup phase began and when apb_ready was taken. A back-to-back
    // request queued during an access takes the cycle after apb_ready as its setup phase.
    task apb_access_timed(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output apb_result_t result, input bit back_to_back = 0);
      int ticket;
      apb_request_t request;
      request.write = write;
      request.addr = addr;
      request.data = data;
      request.back_to_back = back_to_back;
      apb_requests.push_back(request);
      ticket = ++apb_issued;
      while (apb_completed < ticket)
        @(apb_done);
      result = apb_results[ticket];
      apb_results.delete(ticket);
    endtask

    task apb_master();
      apb_request_t request;
      apb_result_t result;
      int waited;
      bit chained = 0;
      forever begin
        wait (apb_requests.size() != 0);
        request = apb_requests.pop_front();
        result = '{default: 0};
        if (!chained) begin
          @(negedge vif.apb_clk);
          while (!vif.apb_rst_n)
            @(negedge vif.apb_clk);
        end
        vif.apb_sel = 1;
        vif.apb_enable = 0;
        vif.apb_write = request.write;
        vif.apb_addr = request.addr;
        vif.apb_wdata = request.data;
        result.started = $realtime;
        sticky_access_start(request);
        @(negedge vif.apb_clk);
        vif.apb_enable = 1;
        waited = 0;
        forever begin
          @(posedge vif.apb_clk);
          if (!vif.apb_rst_n) begin
            result.aborted = 1;
            break;
          end
          if (vif.apb_ready)
            break;
          if (++waited > 5000) begin
            fail($sformatf("APB access to 0x%03h never completed", request.addr));
            abort_requested = 1;
          end
        end
        result.rdata = vif.apb_rdata;
        result.slverr = vif.apb_slverr;
        result.ended = $realtime;
        sticky_access_end(request, result);
        @(negedge vif.apb_clk);
        chained = apb_requests.size() != 0 && apb_requests[0].back_to_back && vif.apb_rst_n;
        vif.apb_sel = chained;
        vif.apb_enable = 0;
        apb_results[apb_completed + 1] = result;
        apb_completed++;
        -> apb_done;
      end
    endtask

    task apb_write_checked(input logic [11:0] addr, input logic [31:0] data);
      logic [31:0] rdata;
      bit slverr;
      bit aborted;
      apb_access(1, addr, data, rdata, slverr, aborted);
      check(!slverr && !aborted, $sformatf("APB write of 0x%08h to 0x%03h gave slverr", data, addr));
    endtask

    task apb_read_checked(input logic [11:0] addr, output logic [31:0] rdata);
      bit slverr;
      bit aborted;
      apb_access(0, addr, '0, rdata, slverr, aborted);
      check(!slverr && !aborted, $sformatf("APB read of 0x%03h gave slverr", addr));
    endtask

    // STICKY as the bench expects it

    // A bit is known (value) or may read either way until a read with nothing in flight settles
    // it. set_at is when a bit last became known to be 1, changed_at when it last became unsure.
    bit [3:0] sticky_value = '0;
    bit [3:0] sticky_unsure = '0;
    realtime sticky_set_at[4] = '{default: 0.0};
    realtime sticky_changed_at[4] = '{default: 0.0};
    realtime core_reset_at = -1.0;
    int sticky_reads = 0;

    // Clears of the clip bit, each from its setup phase to apb_ready, and the one in flight
    realtime clip_clear_start[$];
    realtime clip_clear_end[$];
    bit clear_in_flight = 0;
    bit [3:0] clear_mask = '0;
    realtime clear_started_at = 0.0;
    bit clip_rise_at_read_start = 0;

    function void sticky_reset();
      sticky_value = '0;
      sticky_unsure = '0;
      clip_clear_start.delete();
      clip_clear_end.delete();
      clear_in_flight = 0;
      core_reset_at = $realtime;
    endfunction

    function void sticky_set(int position, realtime at);
      if (sticky_value[position] && !sticky_unsure[position])
        return;
      sticky_value[position] = 1;
      sticky_unsure[position] = 0;
      sticky_set_at[position] = at;
    endfunction

    // An event that may have set the bit
    function void sticky_maybe(int position, realtime at);
      if (sticky_value[position] && !sticky_unsure[position])
        return;
      sticky_open(position, at);
    endfunction

    function void sticky_open(int position, realtime at);
      sticky_value[position] = 0;
      sticky_unsure[position] = 1;
      sticky_changed_at[position] = at;
    endfunction

    // A clear whose access overlaps a job's run may land before or after its clipping update
    function bit clear_overlaps(realtime from, realtime to);
      if (clear_in_flight && clear_mask[STICKY_CLIP] && clear_started_at <= to)
        return 1;
      foreach (clip_clear_start[k])
        if (clip_clear_start[k] <= to && clip_clear_end[k] >= from)
          return 1;
      return 0;
    endfunction

    // Clip results of the jobs that the model has retired since the last call
    function void sticky_collect();
      replica_job job;
      while (model.retired_jobs.size() != 0) begin
        job = model.retired_jobs.pop_front();
        if (!job.clipped && !job.clip_unsure)
          continue;
        if (job.clipped && !job.clip_unsure && !clear_overlaps(job.computed_at, job.retired_at))
          sticky_set(STICKY_CLIP, job.retired_at);
        else
          sticky_maybe(STICKY_CLIP, job.retired_at);
      end
      while (clip_clear_start.size() > 64) begin
        void'(clip_clear_start.pop_front());
        void'(clip_clear_end.pop_front());
      end
    endfunction

    function void sticky_access_start(apb_request_t request);
      if (request.addr != REG_STICKY)
        return;
      sticky_collect();
      if (request.write) begin
        clear_in_flight = 1;
        clear_mask = request.data[3:0];
        clear_started_at = $realtime;
      end else
        clip_rise_at_read_start = model.clip_may_rise();
    endfunction

    function void sticky_access_end(apb_request_t request, apb_result_t result);
      if (request.addr != REG_STICKY)
        return;
      sticky_collect();
      if (request.write) begin
        clear_in_flight = 0;

        // A core reset during the access has cleared every bit already
        if (core_reset_at >= result.started || result.slverr)
          return;
        for (int b = 0; b < 4; b++)
          if (clear_mask[b]) begin
            if (!sticky_value[b] && !sticky_unsure[b])
              continue;
            if (result.aborted || (sticky_value[b] && sticky_set_at[b] >= result.started)
                || (sticky_unsure[b] && sticky_changed_at[b] >= result.started))
              sticky_open(b, result.ended);
            else begin
              sticky_value[b] = 0;
              sticky_unsure[b] = 0;
            end
          end
        if (clear_mask[STICKY_CLIP]) begin
          clip_clear_start.push_back(result.started);
          clip_clear_end.push_back(result.ended);
        end
      end else if (!result.aborted && !result.slverr && core_reset_at < result.started)
        sticky_judge_read(result);
    endfunction

    function void sticky_judge_read(apb_result_t result);
      bit rise;
      sticky_reads++;
      rise = clip_rise_at_read_start || model.clip_may_rise();
      for (int b = 0; b < 4; b++) begin
        bit seen;
        bit during;
        bit either;
        seen = result.rdata[b];
        during = (sticky_value[b] && sticky_set_at[b] >= result.started)
                 || (sticky_unsure[b] && sticky_changed_at[b] >= result.started);
        either = sticky_unsure[b] || during || (!sticky_value[b] && b == STICKY_CLIP && rise);
        checks++;
        if (!either && seen != sticky_value[b])
          fail($sformatf("STICKY reads 0x%08h, bit %0d should be %0d (expected bits 0x%01h, open 0x%01h)",
                         result.rdata, b, sticky_value[b], sticky_value, sticky_unsure));
        if (seen)
          sticky_set(b, result.started);
        else if (!during && !(b == STICKY_CLIP && model.clip_may_rise())) begin
          sticky_value[b] = 0;
          sticky_unsure[b] = 0;
        end
      end
    endfunction

    // Port drivers and monitors

    int gap_percent = 0;
    int seg_out_ready_percent = 100;
    int res_rsp_ready_percent = 100;

    logic [63:0] desc_queue[$];
    logic [32:0] llr_queue[$];
    logic [64:0] seg_in_queue[$];
    logic [10:0] res_req_queue[$];

    bit desc_fired = 0;
    bit llr_fired = 0;
    bit seg_in_fired = 0;
    bit res_req_fired = 0;

    int desc_taken = 0;
    int llr_taken = 0;
    longint desc_taken_cycle = 0;
    longint desc_offer_cycle = 0;
    int desc_taken_lane = 0;
    int desc_taken_slot = 0;
    int desc_transfer_word = -1;
    longint llr_header_cycle = 0;
    realtime llr_header_time = 0.0;
    bit llr_expect_header = 1;
    int desc_dropped = 0;

    // Load engine view
    int load_beat = 0;
    bit load_active = 0;
    bit expect_seg_error = 0;
    longint load_first_cycle = 0;
    longint load_last_cycle = 0;
    bit load_done = 0;

    // Unload view
    bit unload_requested = 0;
    int unload_beat = 0;
    bit unload_done = 0;
    longint unload_first_cycle = 0;
    longint unload_last_cycle = 0;
    bit alternative_valid[WINDOW];
    int alternative_i[WINDOW];
    int alternative_q[WINDOW];

    // Residual read view
    typedef struct {
      int beat;
      bit fixed;
      logic [63:0] expected;
      longint taken_cycle;
    } read_expect_t;
    read_expect_t read_expect[$];
    bit read_release_pending = 0;
    int reads_taken = 0;
    int reads_returned = 0;
    int reads_checked = 0;
    longint read_release_cycle = 0;
    bit check_read_latency = 0;

    // Protocol state
    bit seg_out_holding = 0;
    logic [64:0] seg_out_held;
    bit res_rsp_holding = 0;
    logic [63:0] res_rsp_held;

    function bit input_gap();
      return gap_percent != 0 && handshake_rng.chance(gap_percent);
    endfunction

    task drive_ports();
      forever begin
        // Inputs change just after the falling edge, not on it: a clock gate
        // whose enable is an input pin must see them while its latch is open,
        // as it does with real delays, and a zero-delay netlist would not.
        @(negedge vif.clk);
        #0.5;
        if (desc_fired) begin
          vif.desc_valid = 0;
          desc_fired = 0;
        end
        if (!vif.desc_valid && desc_queue.size() != 0 && !input_gap()) begin
          vif.desc_data = desc_queue.pop_front();
          vif.desc_valid = 1;
          desc_offer_cycle = cycle;
        end

        if (llr_fired) begin
          vif.llr_valid = 0;
          llr_fired = 0;
        end
        if (!vif.llr_valid && llr_queue.size() != 0 && !input_gap()) begin
          {vif.llr_last, vif.llr_data} = llr_queue.pop_front();
          vif.llr_valid = 1;

          // The interface leaves open on which side of a descriptor an LLR word of its slot taken
          // in the same cycle falls, so such a word carries zero LLRs, which map to zero symbols
          // under either weight.
          if (vif.llr_ready && vif.desc_valid && vif.desc_ready && model.in_transfer
              && int'(vif.desc_data[63:62]) == model.transfer_lane && int'(vif.desc_data[61:57]) == model.transfer_slot)
            vif.llr_data = '0;
        end

        if (seg_in_fired) begin
          vif.seg_in_valid = 0;
          seg_in_fired = 0;
        end
        if (!vif.seg_in_valid && seg_in_queue.size() != 0 && !input_gap()) begin
          {vif.seg_in_last, vif.seg_in_data} = seg_in_queue.pop_front();
          vif.seg_in_valid = 1;
        end

        if (res_req_fired) begin
          vif.res_req_valid = 0;
          res_req_fired = 0;
        end
        if (!vif.res_req_valid && res_req_queue.size() != 0 && !input_gap()) begin
          vif.res_req_addr = res_req_queue.pop_front();
          vif.res_req_valid = 1;
        end

        vif.seg_out_ready = (seg_out_ready_percent >= 100) || handshake_rng.chance(seg_out_ready_percent);
        vif.res_rsp_ready = (res_rsp_ready_percent >= 100) || handshake_rng.chance(res_rsp_ready_percent);
      end
    endtask

    function void on_descriptor(logic [63:0] data);
      desc_transfer_word = model.in_transfer ? model.transfer_words : -1;
      desc_taken++;
      desc_taken_cycle = cycle;
      desc_taken_lane = int'(data[63:62]);
      desc_taken_slot = int'(data[61:57]);
      if (model.take_descriptor(data)) begin
        desc_dropped++;
        sticky_set(STICKY_DESC_ERROR, $realtime);
      end
    endfunction

    function void on_llr(logic [31:0] data, bit last);
      llr_taken++;
      if (llr_expect_header) begin
        llr_header_cycle = cycle;
        llr_header_time = $realtime;
      end
      llr_expect_header = last;
      model.llr_word(data, last);
    endfunction

    function void on_seg_in(logic [63:0] data, bit last);
      if (load_beat == 0 && !load_active)
        load_first_cycle = cycle;
      load_active = 1;
      model.load_sample(2 * load_beat, data[31:0]);
      model.load_sample(2 * load_beat + 1, data[63:32]);
      if (last != (load_beat == BEATS - 1)) begin
        expect_seg_error = 1;
        sticky_set(STICKY_SEG_ERROR, $realtime);
      end
      load_beat = (load_beat + 1) % BEATS;
      if (last) begin
        load_beat = 0;
        load_active = 0;
        load_done = 1;
        load_last_cycle = cycle;
      end
    endfunction

    function void compare_sample(int index, logic [31:0] seen, string where);
      logic [31:0] expected;
      if (!model.window_defined[index])
        return;
      expected = model.sample_word(index);
      checks++;
      if (seen == expected)
        return;
      if (alternative_valid[index] && seen == pack_sample(alternative_i[index], alternative_q[index]))
        return;
      fail($sformatf("%s sample %0d: expected I %0d Q %0d, seen I %0d Q %0d", where, index,
                     $signed(expected[31:16]), $signed(expected[15:0]), $signed(seen[31:16]), $signed(seen[15:0])));
    endfunction

    function void on_seg_out(logic [63:0] data, bit last);
      if (!unload_requested) begin
        fail("seg_out beat without an unload request");
        return;
      end
      if (unload_beat == 0) begin
        unload_first_cycle = cycle;
        foreach (model.jobs[j])
          if (!model.jobs[j].computed)
            fail($sformatf("unload started while job %0d of lane %0d slot %0d still waits for LLRs",
                           model.jobs[j].id, model.jobs[j].lane, model.jobs[j].slot));
        model.retire_all();
      end
      compare_sample(2 * unload_beat, data[31:0], "unload");
      compare_sample(2 * unload_beat + 1, data[63:32], "unload");
      check(last == (unload_beat == BEATS - 1), $sformatf("seg_out_last %0d on beat %0d", last, unload_beat));
      unload_beat++;
      if (unload_beat == BEATS) begin
        unload_beat = 0;
        unload_requested = 0;
        unload_done = 1;
        unload_last_cycle = cycle;
      end
    endfunction

    function void on_res_req(logic [10:0] beat);
      read_expect_t item;
      if (read_release_pending) begin
        model.retire_marked();
        read_release_pending = 0;
        read_release_cycle = cycle;
      end
      reads_taken++;
      item.taken_cycle = cycle;
      item.beat = int'(beat);
      item.fixed = model.sample_fixed(2 * item.beat) && model.sample_fixed(2 * item.beat + 1);
      item.expected = {model.sample_word(2 * item.beat + 1), model.sample_word(2 * item.beat)};
      read_expect.push_back(item);
    endfunction

    function void on_res_rsp(logic [63:0] data);
      read_expect_t item;
      if (read_expect.size() == 0) begin
        fail("res_rsp beat without a request");
        return;
      end
      item = read_expect.pop_front();
      reads_returned++;
      if (check_read_latency)
        check(cycle - item.taken_cycle == READ_LATENCY,
              $sformatf("residual beat %0d answered %0d cycles after its request on an idle port, expected %0d",
                        item.beat, cycle - item.taken_cycle, READ_LATENCY));
      if (!item.fixed)
        return;
      reads_checked++;
      checks++;
      if (data != item.expected) begin
          fail($sformatf("residual beat %0d: expected %016h, seen %016h (samples %0d, %0d)", item.beat,
                       item.expected, data, 2 * item.beat, 2 * item.beat + 1));
      end
    endfunction

    task monitor_core();
      forever begin
        @(posedge vif.clk);
        cycle++;
        sticky_collect();
        if (vif.rst_n) begin
          // Data words move at one a cycle; the port may pause for a cycle after a descriptor of
          // the transfer's slot, which falls between the words
          if (model.in_transfer && !(desc_taken_cycle == cycle - 1 && desc_taken_lane == model.transfer_lane
                                     && desc_taken_slot == model.transfer_slot))
            check(vif.llr_ready, $sformatf("llr_ready low inside a transfer for lane %0d slot %0d",
                                           model.transfer_lane, model.transfer_slot));
          if (vif.desc_valid && vif.desc_ready) begin
            desc_fired = 1;
            on_descriptor(vif.desc_data);
          end
          if (vif.llr_valid && vif.llr_ready) begin
            llr_fired = 1;
            on_llr(vif.llr_data, vif.llr_last);
          end
          if (vif.seg_in_valid && vif.seg_in_ready) begin
            seg_in_fired = 1;
            on_seg_in(vif.seg_in_data, vif.seg_in_last);
          end
          if (vif.res_req_valid && vif.res_req_ready) begin
            res_req_fired = 1;
            on_res_req(vif.res_req_addr);
          end
          if (vif.seg_out_valid && vif.seg_out_ready)
            on_seg_out(vif.seg_out_data, vif.seg_out_last);
          if (vif.res_rsp_valid && vif.res_rsp_ready)
            on_res_rsp(vif.res_rsp_data);

          // Output data held while valid and not ready
          if (seg_out_holding)
            check(vif.seg_out_valid && {vif.seg_out_last, vif.seg_out_data} == seg_out_held, "seg_out changed while waiting for ready");
          seg_out_holding = vif.seg_out_valid && !vif.seg_out_ready;
          seg_out_held = {vif.seg_out_last, vif.seg_out_data};
          if (res_rsp_holding)
            check(vif.res_rsp_valid && vif.res_rsp_data == res_rsp_held, "res_rsp changed while waiting for ready");
          res_rsp_holding = vif.res_rsp_valid && !vif.res_rsp_ready;
          res_rsp_held = vif.res_rsp_data;

          if ($isunknown({vif.seg_in_ready, vif.seg_out_valid, vif.desc_ready, vif.llr_ready, vif.res_req_ready, vif.res_rsp_valid}))
            fail("unknown value on a handshake output after reset");
        end else begin
          seg_out_holding = 0;
          res_rsp_holding = 0;
          check(!vif.seg_in_ready && !vif.desc_ready && !vif.llr_ready && !vif.res_req_ready && !vif.seg_out_valid && !vif.res_rsp_valid,
                "a ready or valid output is high while rst_n is asserted");
        end
      end
    endtask

    task monitor_apb();
      forever begin
        @(posedge vif.apb_clk);
        if (!vif.apb_rst_n)
          check(!vif.apb_ready, "apb_ready high while apb_rst_n is asserted");
      end
    endtask

    // Register access

    bit read_open_shadow = 0;

    task read_status(output logic [31:0] status);
      apb_read_checked(REG_STATUS, status);
      for (int lane = 0; lane < LANES; lane++) begin
        int count;
        count = int'(status[3 * lane +: 3]);
        check(count <= 4 && count <= model.queued(lane),
              $sformatf("STATUS shows %0d jobs in lane %0d, the bench has %0d unfinished", count, lane, model.queued(lane)));
      end
    endtask

    // Poll STATUS until idle; every job written before is then finished
    task wait_idle();
      logic [31:0] status;
      stage = "polling STATUS for idle";
      do
        read_status(status);
      while (!status[STATUS_IDLE]);
      foreach (model.jobs[j])
        if (!model.jobs[j].computed)
          fail($sformatf("STATUS idle while job %0d of lane %0d slot %0d waits for LLRs",
                         model.jobs[j].id, model.jobs[j].lane, model.jobs[j].slot));
      model.retire_all();
    endtask

    task write_control(bit load, bit unload, bit read_open);
      apb_write_checked(REG_CONTROL, {29'd0, read_open, unload, load});
    endtask

    task write_codes();
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 8; k++) begin
          logic [31:0] word;
          word = rng.word32();
          apb_write_checked(REG_CODE + 12'(32 * lane + 4 * k), word);
          model.write_code(lane, k, word);
        end
    endtask

    // Returns the job, or null when the register file refused it
    task write_job(input int lane, input int slot, input bit subtract, input bit last_window,
                             input int base, output replica_job job);
      logic [31:0] rdata;
      logic [31:0] word;
      bit slverr;
      bit aborted;
      word = pack_job(lane, slot, subtract, last_window, base);
      apb_access(1, REG_JOB, word, rdata, slverr, aborted);
      job = null;
      if (aborted)
        fail("JOB write aborted");
      else if (!slverr)
        job = model.add_job(word);
      else
        sticky_set(STICKY_JOB_ERROR, $realtime);
      if (slot >= desc_entries)
        check(slverr, $sformatf("JOB write with slot %0d was accepted", slot));
    endtask

    task post_job(int lane, int slot, bit subtract, bit last_window, int base);
      replica_job job;
      write_job(lane, slot, subtract, last_window, base, job);
      check(job != null, $sformatf("JOB write to lane %0d slot %0d refused", lane, slot));
    endtask

    task open_read_pass();
      write_control(0, 0, 1);
      read_open_shadow = 1;
      model.mark_add_backs();
      read_release_pending = 1;
    endtask

    task close_read_pass();
      wait_reads_drained();
      write_control(0, 0, 0);
      read_open_shadow = 0;
    endtask

    task wait_reads_drained();
      stage = "waiting for residual reads";
      wait (res_req_queue.size() == 0 && !vif.res_req_valid && read_expect.size() == 0);
    endtask

    task wait_ports_drained();
      stage = "waiting for descriptor and LLR words to be taken";
      wait (desc_queue.size() == 0 && !vif.desc_valid && llr_queue.size() == 0 && !vif.llr_valid);
    endtask

    // Stream tasks

    int loaded_i[WINDOW];
    int loaded_q[WINDOW];

    function void make_window(int magnitude);
      for (int i = 0; i < WINDOW; i++) begin
        loaded_i[i] = rng.range(-magnitude, magnitude);
        loaded_q[i] = rng.range(-magnitude, magnitude);
      end
    endfunction

    task load_window(int last_beat = BEATS - 1);
      wait_idle();
      load_done = 0;
      write_control(1, 0, read_open_shadow);
      for (int beat = 0; beat <= last_beat; beat++) begin
        int k;
        k = beat % BEATS;
        seg_in_queue.push_back({beat == last_beat,
                                pack_sample(loaded_i[2 * k + 1], loaded_q[2 * k + 1]),
                                pack_sample(loaded_i[2 * k], loaded_q[2 * k])});
      end
      stage = "loading the window";
      wait (load_done);
    endtask

    task unload_window();
      logic [31:0] control;
      unload_done = 0;
      unload_requested = 1;
      write_control(0, 1, read_open_shadow);
      stage = "unloading the window";
      wait (unload_done);
      apb_read_checked(REG_CONTROL, control);
      check(control[1] == 0, "CONTROL.unload still set after the unload");
    endtask

    // Check the window against what was loaded, independently of the replica arithmetic
    function void check_restored(string where);
      int mismatches;
      mismatches = 0;
      for (int i = 0; i < WINDOW; i++) begin
        checks++;
        if (model.window_defined[i] && (model.window_i[i] != loaded_i[i] || model.window_q[i] != loaded_q[i]))
          mismatches++;
      end
      if (mismatches != 0)
        fail($sformatf("%s: model window differs from the loaded window at %0d samples", where, mismatches));
    endfunction

    task read_beats(int first_beat, int count);
      for (int k = 0; k < count; k++)
        res_req_queue.push_back(11'((first_beat + k) % BEATS));
    endtask

    // Packet tasks

    function replica_params_t make_params(int start, int amplitude, int weight);
      replica_params_t params;
      params.start = start & 20'hFFFFF;
      params.freq = rng.range(-2048, 2047);
      params.phase = rng.range(0, 1023);
      params.amplitude = amplitude;
      params.weight = weight;
      return params;
    endfunction

    task post_descriptor(int lane, int slot, replica_params_t params);
      desc_queue.push_back(pack_descriptor(lane, slot, params));
    endtask

    // LLR transfer of words first to first+words-1
    task post_llrs(int lane, int slot, int first, int words, bit complete, int spread = 127);
      llr_queue.push_back({words == 0, pack_llr_header(lane, slot, first, complete)});
      for (int w = 0; w < words; w++) begin
        logic [31:0] data;
        for (int k = 0; k < 4; k++)
          data[8 * k +: 8] = 8'(rng.range(-spread - 1, spread));
        llr_queue.push_back({w == words - 1, data});
      end
    endtask

    task send_descriptor(int lane, int slot, replica_params_t params);
      post_descriptor(lane, slot, params);
      wait_ports_drained();
    endtask

    task send_llrs(int lane, int slot, int first, int words, bit complete, int spread = 127);
      post_llrs(lane, slot, first, words, complete, spread);
      wait_ports_drained();
    endtask

    // Slot with a packet of the given symbol words, ready for a subtract
    task prepare_slot(int lane, int slot, replica_params_t params, int words);
      post_descriptor(lane, slot, params);
      wait_ports_drained();
      post_llrs(lane, slot, 0, words, 1);
      wait_ports_drained();
    endtask

    task reset_both();
      #1;
      vif.rst_n = 0;
      vif.apb_rst_n = 0;
      sticky_reset();
      wait_cycles(8);
      @(negedge vif.clk);
      vif.rst_n = 1;
      vif.apb_rst_n = 1;
      wait_cycles(8);
      repeat (4)
        @(posedge vif.apb_clk);
    endtask

    task start_bench();
      logic [31:0] value;
      rng = new(longint'(seed));
      reset_both();
      apb_read_checked(REG_ID, value);
      check(value == ID_VALUE, $sformatf("ID reads 0x%08h", value));
      apb_read_checked(REG_CONFIG, value);
      desc_entries = int'(value[4:0]);
      if (desc_entries == 0)
        desc_entries = 32;
      slot_words = 256 / desc_entries;
      check(desc_entries >= 8 && desc_entries <= 24, $sformatf("CONFIG gives %0d descriptor entries", desc_entries));
      check(int'(value[12:8]) == slot_words % 32, $sformatf("CONFIG gives %0d slot words, expected %0d", value[12:8], slot_words));
      check(value[17:16] == 2'd3, "CONFIG does not give four lanes");
      model = new(desc_entries);
      $display("test %s, seed %0d, %0d entries, %0d words a slot, clock %0.2f ns", test_name, seed, desc_entries,
               slot_words, period_ns);
    endtask

    // Tests

    task wait_idle_raw();
      logic [31:0] status;
      bit slverr;
      bit aborted;
      stage = "polling STATUS for idle";
      do
        apb_access(0, REG_STATUS, '0, status, slverr, aborted);
      while (slverr || aborted || !status[STATUS_IDLE]);
    endtask

    task clear_done();
      for (int lane = 0; lane < LANES; lane++)
        apb_write_checked(REG_DONE + 12'(4 * lane), 32'hFFFF_FFFF);
    endtask

    task read_register(logic [11:0] addr, output logic [31:0] value);
      apb_read_checked(addr, value);
    endtask

    // Poll BUSY until the slot is free; a word posted for the slot must not be taken while it is busy
    task watch_hold(int lane, int slot, bit is_llr, int taken_before, string what);
      logic [31:0] busy;
      longint poll_start;
      stage = "polling BUSY";
      forever begin
        poll_start = cycle;
        apb_read_checked(REG_BUSY + 12'(4 * lane), busy);
        if (!busy[slot])
          break;
        if (is_llr)
          check(!(llr_taken > taken_before && llr_header_cycle < poll_start),
                $sformatf("%s taken while lane %0d slot %0d was busy", what, lane, slot));
        else
          check(!(desc_taken > taken_before && desc_taken_cycle < poll_start),
                $sformatf("%s taken while lane %0d slot %0d was busy", what, lane, slot));
      end
    endtask

    // Packet of one word (2,048 samples) whose part in the window ends just before window index stop
    function int start_ending_at(int base, int stop);
      return (base + stop - 2048) & 20'hFFFFF;
    endfunction

    task post_header_only(int lane, int slot, int first);
      llr_queue.push_back({1'b1, pack_llr_header(lane, slot, first, 1)});
    endtask

    task wait_llr_taken(int count);
      stage = "waiting for LLR headers";
      wait (llr_taken >= count);
    endtask

    // Smoke run

    task test_smoke();
      logic [31:0] value;
      logic [31:0] rdata;
      bit slverr;
      bit aborted;
      replica_params_t params;
      int base;
      logic [11:0] unlisted[$];

      // Register map edges
      unlisted = '{12'h018, 12'h03C, 12'h050, 12'h070, 12'h090, 12'h0FC, 12'h180, 12'hFFC};
      foreach (unlisted[k]) begin
        apb_access(0, unlisted[k], '0, rdata, slverr, aborted);
        check(slverr && rdata == 0, $sformatf("read of unlisted 0x%03h: slverr %0d data 0x%08h", unlisted[k], slverr, rdata));
        apb_access(1, unlisted[k], 32'hFFFF_FFFF, rdata, slverr, aborted);
        check(slverr, $sformatf("write of unlisted 0x%03h gave no slverr", unlisted[k]));
      end
      read_register(REG_JOB, value);
      check(value == 0, "JOB reads nonzero");
      read_register(REG_CODE + 12'h024, value);
      check(value == 0, "CODE reads nonzero");
      read_register(REG_STICKY, value);
      check(value[3:0] == 0, $sformatf("STICKY reads 0x%08h after reset", value));
      read_register(REG_STATUS, value);
      check(value[STATUS_IDLE] && value[11:0] == 0 && !value[STATUS_LOAD] && !value[STATUS_UNLOAD],
            $sformatf("STATUS reads 0x%08h after reset", value));

      // Load, replica, subtract
      write_codes();
      base = rng.range(0, 20'hFFFFF);
      make_window(3000);
      load_window();
      params = make_params(base + 1000, 40, 32);
      prepare_slot(0, 0, params, 2);
      wait_cycles(40);
      read_register(REG_READY, value);
      check(value[0], "READY bit of lane 0 slot 0 not set after its LLRs");
      post_job(0, 0, 1, 1, base);
      wait_idle();
      read_register(REG_DONE, value);
      check(value[0], "DONE bit of lane 0 slot 0 not set");
      apb_write_checked(REG_DONE, 32'h1);
      read_register(REG_DONE, value);
      check(value[0] == 0, "DONE bit did not clear");
      read_register(REG_READY, value);
      check(value[0] == 0, "READY bit still set after the commit");
      unload_window();

      // A read pass with no add-back pending opens at once
      open_read_pass();
      read_register(REG_CONTROL, value);
      check(value[2:0] == 3'b100, $sformatf("CONTROL reads 0x%08h with a read pass open", value));
      read_register(REG_STATUS, value);
      check(value[STATUS_READ_OPEN] && !value[STATUS_READ_WAIT], $sformatf("STATUS reads 0x%08h with a read pass open", value));
      close_read_pass();
      read_register(REG_STATUS, value);
      check(!value[STATUS_READ_OPEN], "STATUS still shows the read pass open after it closed");

      // Add-back restores the loaded window; read it through the residual port
      post_job(0, 0, 0, 0, base);
      open_read_pass();
      read_beats(0, BEATS);
      close_read_pass();
      check(reads_checked == BEATS, $sformatf("%0d of %0d residual beats were fixed", reads_checked, BEATS));
      check_restored("add-back");
      unload_window();
    endtask

    // Packet over two windows

    task test_windows();
      int base0;
      int base1;
      int first_i[WINDOW];
      int first_q[WINDOW];
      int after_i[WINDOW];
      int after_q[WINDOW];
      int second_i[WINDOW];
      int second_q[WINDOW];
      replica_params_t near_end;
      replica_params_t across;
      replica_job job;

      // The second window wraps past 2^20
      base0 = 20'hFF000;
      base1 = (base0 + 4096) & 20'hFFFFF;
      write_codes();
      make_window(2500);
      for (int i = 0; i < WINDOW; i++) begin
        first_i[i] = loaded_i[i];
        first_q[i] = loaded_q[i];
      end
      load_window();

      // 16-symbol packet from sample 3000 of the first window; another that starts before it
      near_end = make_params(base0 + 3000, 30, 40);
      across = make_params(base0 - 1500, 24, 28);
      prepare_slot(0, 3, near_end, 4);
      prepare_slot(1, 5, across, 4);
      write_job(0, 3, 1, 0, base0, job);
      check(job != null && job.first_index == 3000 && job.count() == 1096, "first pass of the 16-symbol packet");
      post_job(1, 5, 1, 0, base0);
      wait_idle();
      unload_window();
      for (int i = 0; i < WINDOW; i++) begin
        after_i[i] = model.window_i[i];
        after_q[i] = model.window_q[i];
      end

      // Second window: the pass sweeps all of it from packet sample 1096
      make_window(2500);
      for (int i = 0; i < WINDOW; i++) begin
        second_i[i] = loaded_i[i];
        second_q[i] = loaded_q[i];
      end
      load_window();
      write_job(0, 3, 1, 1, base1, job);
      check(job != null && job.first_index == 0 && job.count() == WINDOW, "second pass of the 16-symbol packet");
      post_job(1, 5, 1, 1, base1);
      wait_idle();
      unload_window();

      // Add-back in the second window restores it
      post_job(0, 3, 0, 0, base1);
      post_job(1, 5, 0, 0, base1);
      open_read_pass();
      read_beats(0, BEATS);
      close_read_pass();
      check_restored("second window add-back");

      // Back to the first window as the subtracts left it, then add back there too
      for (int i = 0; i < WINDOW; i++) begin
        loaded_i[i] = after_i[i];
        loaded_q[i] = after_q[i];
      end
      load_window();
      post_job(0, 3, 0, 1, base0);
      post_job(1, 5, 0, 0, base0);
      open_read_pass();
      read_beats(0, BEATS);
      close_read_pass();
      for (int i = 0; i < WINDOW; i++) begin
        loaded_i[i] = first_i[i];
        loaded_q[i] = first_q[i];
      end
      check_restored("first window add-back");
      unload_window();

      make_window(1000);
      load_window();
      generations(2);
      unload_window();
    endtask
    // Order of jobs, descriptors and LLRs

    task wait_queue_space(int lane);
      logic [31:0] status;
      do
        read_status(status);
      while (status[3 * lane +: 3] >= 3'd4);
    endtask

    task test_order();
      int base;
      int taken_before;
      logic [31:0] value;
      logic [31:0] done_bits;
      logic [31:0] busy_bits;
      replica_params_t params;
      replica_job job;
      longint start;
      bit add_back_seen;
      int before_i[512];
      int before_q[512];

      write_codes();
      make_window(2000);
      load_window();
      base = rng.range(0, 20'hFFFFF);

      // Committed replicas used further down
      prepare_slot(2, 4, make_params(start_ending_at(base, 1536), 10, 30), 1);
      prepare_slot(2, 5, make_params(start_ending_at(base, 2048), 10, 30), 1);
      prepare_slot(3, 2, make_params(start_ending_at(base, 3000), 10, 30), 1);
      post_job(2, 4, 1, 1, base);
      post_job(2, 5, 1, 1, base);
      post_job(3, 2, 1, 1, base);
      wait_idle();

      // Descriptor for a slot with a running job is held; the add-back after it restores
      // exactly what the subtract took, whatever the new parameters are
      for (int i = 0; i < 512; i++) begin
        before_i[i] = model.window_i[i];
        before_q[i] = model.window_q[i];
      end
      prepare_slot(0, 1, make_params(start_ending_at(base, 512), 12, 32), 1);
      post_job(0, 1, 1, 1, base);
      taken_before = desc_taken;
      post_descriptor(0, 1, make_params(base + 700, 9, 20));
      watch_hold(0, 1, 0, taken_before, "descriptor");
      wait_ports_drained();
      post_llrs(0, 1, 0, 1, 1);
      wait_ports_drained();
      post_job(0, 1, 0, 0, base);
      wait_idle();
      for (int i = 0; i < 512; i++)
        check(model.window_i[i] == before_i[i] && model.window_q[i] == before_q[i],
              $sformatf("add-back after a descriptor change did not restore sample %0d", i));
      post_job(0, 1, 1, 1, base);

      // LLR header for a slot whose new buffer is complete, then in use: held until the commit
      prepare_slot(1, 2, make_params(start_ending_at(base, 1024), 11, 25), 1);
      post_job(1, 2, 1, 1, base);
      taken_before = llr_taken;
      post_llrs(1, 2, 0, 1, 1);
      watch_hold(1, 2, 1, taken_before, "LLR header");
      wait_ports_drained();
      wait_idle();

      // One slot's add-back and subtract run in the order written, behind a long job of the lane
      send_descriptor(2, 4, make_params(start_ending_at(base, 1536), 13, 33));
      send_llrs(2, 4, 0, 1, 1);
      send_descriptor(2, 5, make_params(start_ending_at(base, 2048), 13, 33));
      send_llrs(2, 5, 0, 1, 1);
      prepare_slot(2, 6, make_params(base + 2048, 8, 30), 1);
      post_job(2, 6, 1, 1, base);
      post_job(2, 4, 1, 1, base);
      post_job(2, 4, 0, 0, base);
      post_job(2, 5, 0, 0, base);
      wait_queue_space(2);
      post_job(2, 5, 1, 1, base);

      // A subtract waiting for its LLRs lets other slots and the LLR port pass
      clear_done();
      send_descriptor(3, 1, make_params(start_ending_at(base, 2600), 10, 30));
      post_job(3, 1, 1, 1, base);
      prepare_slot(3, 3, make_params(start_ending_at(base, 3500), 10, 30), 1);
      post_job(3, 2, 0, 0, base);
      post_job(3, 3, 1, 1, base);
      send_descriptor(0, 3, make_params(base + 100, 10, 30));
      post_llrs(0, 3, 0, 1, 1);
      wait_ports_drained();
      start = cycle;
      do begin
        read_register(REG_DONE + 12'hC, done_bits);
        check(cycle - start < 60000, "jobs behind a waiting subtract did not finish");
      end while (!(done_bits[2] && done_bits[3]) && cycle - start < 60000);
      check(!done_bits[1], "subtract of lane 3 slot 1 finished without its LLRs");
      read_register(REG_BUSY + 12'hC, busy_bits);
      check(busy_bits[1], "lane 3 slot 1 not busy while its subtract waits");
      read_register(REG_READY, value);
      check(value[3], "LLRs for lane 0 slot 3 were not completed while lane 3 waited");
      send_llrs(3, 1, 0, 1, 1);
      wait_idle();
      read_register(REG_DONE + 12'hC, done_bits);
      check(done_bits[1], "subtract of lane 3 slot 1 did not finish after its LLRs");

      // Passes with no updates still finish
      clear_done();
      post_job(0, 4, 0, 0, base);
      prepare_slot(0, 5, make_params(base + 9000, 30, 30), 1);
      post_job(0, 5, 1, 1, base);
      send_descriptor(0, 6, make_params(base, 30, 30));
      post_llrs(0, 6, 0, 0, 1);
      wait_ports_drained();
      post_job(0, 6, 1, 1, base);
      post_job(0, 6, 0, 0, base);
      wait_idle();
      read_register(REG_DONE, done_bits);
      check(done_bits[6:4] == 3'b111, $sformatf("empty passes left DONE of lane 0 at 0x%08h", done_bits));

      // Eligible add-back ahead of an older subtract of another slot
      clear_done();
      prepare_slot(1, 5, make_params(base, 8, 30), 2);
      prepare_slot(1, 6, make_params(base, 8, 30), 2);
      post_job(1, 5, 1, 1, base);
      post_job(1, 6, 1, 1, base);
      post_job(1, 2, 0, 0, base);
      add_back_seen = 0;
      start = cycle;
      do begin
        read_register(REG_DONE + 12'h4, done_bits);
        if (done_bits[6])
          check(add_back_seen || done_bits[2], "older subtract of lane 1 slot 6 ran before the eligible add-back");
        add_back_seen |= done_bits[2];
      end while (!done_bits[6] && cycle - start < 60000);
      wait_idle();

      // Full queue and slot range give slverr and job_error
      apb_write_checked(REG_STICKY, 32'h7);
      for (int slot = 0; slot < 4; slot++)
        send_descriptor(2, slot, make_params(start_ending_at(base, 600 + 500 * slot), 9, 30));
      for (int slot = 0; slot < 4; slot++)
        post_job(2, slot, 1, 1, base);
      read_status(value);
      check(value[8:6] == 3'd4, $sformatf("STATUS shows %0d jobs in lane 2, expected 4", value[8:6]));
      write_job(2, 7, 1, 1, base, job);
      check(job == null, "JOB write to a full queue was accepted");
      read_register(REG_STICKY, value);
      check(value[2], "STICKY.job_error not set by a full queue");
      apb_write_checked(REG_STICKY, 32'h4);
      read_register(REG_STICKY, value);
      check(!value[2], "STICKY.job_error did not clear");
      if (desc_entries < 32) begin
        write_job(0, desc_entries, 1, 1, base, job);
        check(job == null, "JOB write with a slot out of range was accepted");
        read_register(REG_STICKY, value);
        check(value[2], "STICKY.job_error not set by a slot out of range");
        desc_queue.push_back(pack_descriptor(0, desc_entries, make_params(base, 9, 30)));
        wait_ports_drained();
        check(desc_dropped == 1, "descriptor with a slot out of range was not dropped");
        read_register(REG_STICKY, value);
        check(value[0], "STICKY.desc_error not set");
      end
      for (int slot = 0; slot < 4; slot++)
        post_llrs(2, slot, 0, 1, 1);
      wait_ports_drained();

      // Several transfers fill one buffer; words past the slot are dropped
      send_descriptor(3, 4, make_params(base - 1000, 4, 30));
      send_llrs(3, 4, 0, slot_words - 2, 0);
      send_llrs(3, 4, slot_words - 2, 4, 1);
      post_job(3, 4, 1, 1, base);
      wait_idle();
      unload_window();

      queue_behind_waiting_slot(base);
      slot_states();
      descriptor_in_transfer();
    endtask

    // A lane left idle with a subtract waiting for its LLRs and the same slot's add-back queued
    // behind it in another entry; a job of another slot written then still runs in full
    task queue_behind_waiting_slot(int base);
      logic [31:0] done_bits;
      longint start;
      for (int lane = 0; lane < LANES; lane++) begin
        clear_done();
        send_descriptor(lane, 10, make_params(start_ending_at(base, 200), 10, 30));
        send_descriptor(lane, 11, make_params(start_ending_at(base, 300), 10, 30));
        prepare_slot(lane, 12, make_params(start_ending_at(base, 400), 10, 30), 1);
        post_job(lane, 11, 1, 1, base);
        post_job(lane, 10, 1, 1, base);
        send_llrs(lane, 11, 0, 1, 1);
        post_job(lane, 10, 0, 0, base);
        start = cycle;
        do
          read_register(REG_DONE + 12'(4 * lane), done_bits);
        while (!done_bits[11] && cycle - start < 20000);
        check(done_bits[11], $sformatf("subtract of lane %0d slot 11 did not finish beside a waiting slot", lane));
        wait_cycles(20);
        post_job(lane, 12, 1, 1, base);
        send_llrs(lane, 10, 0, 1, 1);
        wait_idle();
      end
    endtask

    // Tail of an add-back against the read pass

    // Cycles from the header that completes a waiting subtract's buffer to the first request taken
    // by a read pass that waits for the add-back written behind it in the same slot. Both passes
    // start at the packet's first sample, and the figure holds without contention, which can only
    // add to it.
    function int chain_release_cycles(int updates);
      int subtract_finish;
      int add_back_finish;
      subtract_finish = HEADER_TO_START + START_TO_FIRST_UPDATE + updates - 1 + UPDATE_TO_WRITE + WRITE_TO_FINISH;
      add_back_finish = FINISH_TO_START + START_TO_FIRST_UPDATE + updates - 1 + UPDATE_TO_WRITE + WRITE_TO_FINISH;
      return subtract_finish + add_back_finish + FINISH_TO_READ;
    endfunction

    // Each lane alone runs a one-word subtract and its add-back that end on bank 1 + lane. A job
    // reported finished before its last update is written shows here as an early release.
    task quiet_tails(int base);
      int first;
      int last;
      int taken;
      int expected;
      longint header;
      for (int lane = 0; lane < LANES; lane++) begin
        first = 802 + lane;
        last = first + 2047;
        send_descriptor(lane, 2, make_params(base + first, 14, 32));
        send_llrs(lane, 2, 0, 1, 0);
        post_job(lane, 2, 1, 1, base);
        post_job(lane, 2, 0, 0, base);
        open_read_pass();
        for (int k = 0; k < 4; k++)
          res_req_queue.push_back(11'((last >> 1) - k));

        taken = llr_taken;
        post_header_only(lane, 2, 1);
        wait_llr_taken(taken + 1);
        header = llr_header_cycle;
        wait_reads_drained();
        expected = chain_release_cycles(2048);
        check(read_release_cycle - header == expected,
              $sformatf("lane %0d alone, passes ending on bank %0d: reads released %0d cycles after the header, expected %0d",
                        lane, last % 8, read_release_cycle - header, expected));
        wait_idle();
        close_read_pass();
      end
    endtask

    task test_tail();
      int base;
      int taken;
      int gap;
      int gap_start;
      int victim;
      int margin;
      int least;
      int most;
      longint victim_header;
      string margins;

      write_codes();
      make_window(2000);
      load_window();
      base = rng.range(0, 20'hFFFFF);
      gap_start = 90;
      void'($value$plusargs("tail_gap=%d", gap_start));
      quiet_tails(base);

      // Three aggressors started on consecutive cycles sit on consecutive banks. We sweep their start
      // across the victim's last updates so that some trial meets them with conflicts just as the
      // read pass is released.
      least = 1 << 30;
      most = 0;
      for (int trial = 0; trial < 32; trial++) begin
        victim = trial % 4;
        gap = gap_start + trial;

        // Victim: a 64-sample subtract waiting for its LLRs, then the add-back of the same replica
        send_descriptor(victim, 1, make_params(base + WINDOW - 64, 14, 32));
        send_llrs(victim, 1, 0, 1, 0);
        post_job(victim, 1, 1, 1, base);
        post_job(victim, 1, 0, 0, base);
        for (int lane = 0; lane < LANES; lane++)
          if (lane != victim) begin
            send_descriptor(lane, 3, make_params(start_ending_at(base, 64), 10, 30));
            send_llrs(lane, 3, 0, 1, 0);
            post_job(lane, 3, 1, 1, base);
          end
        open_read_pass();
        if (trial != 31) begin
          res_req_queue.push_back(11'(BEATS - 1));
          for (int k = 2; k <= 32; k++)
            res_req_queue.push_back(11'(BEATS - k));
        end

        taken = llr_taken;
        post_header_only(victim, 1, 1);
        wait_llr_taken(taken + 1);
        victim_header = llr_header_cycle;
        wait_cycles(gap);
        for (int lane = 0; lane < LANES; lane++)
          if (lane != victim)
            post_header_only(lane, 3, 1);

        // Last trial: the unload is requested while the tail is still in flight
        if (trial == 31) begin
          unload_window();
          close_read_pass();
          break;
        end
        wait_reads_drained();

        // Contention can only delay the release
        margin = int'(read_release_cycle - victim_header) - chain_release_cycles(64);
        check(margin >= 0, $sformatf("residual reads released %0d cycles after the victim header, sooner than the %0d of two quiet passes",
                                     margin + chain_release_cycles(64), chain_release_cycles(64)));
        margins = {margins, $sformatf(" %0d", margin)};
        least = margin < least ? margin : least;
        most = margin > most ? margin : most;
        wait_idle();
        close_read_pass();
      end
      $display("tail: reads released %0d to %0d cycles later than without contention", least, most);
      $display("tail margins by trial:%s", margins);
      check(reads_checked == 4 * LANES + 31 * 32, $sformatf("%0d tail reads were fixed, expected %0d", reads_checked, 4 * LANES + 31 * 32));
    endtask

    // Update rates

    // Each lane's passes start together from headers that complete their buffers. We allow each
    // pass 32 cycles to start and the run 160 cycles of latency and STATUS polling, so
    // rate >= updates / (longest lane's updates + 32 * passes + 160).
    task measure_passes(input int lanes, input int passes, input int first_slot, input int stagger,
                                  input int base, output real rate, output real bound, input int first_lane = 0);
      longint start;
      longint updates_before;
      longint updates;
      int taken;
      int longest;
      for (int lane = first_lane; lane < first_lane + lanes; lane++) begin
        send_descriptor(lane, first_slot, make_params(base + stagger * lane, 6, 30));
        send_llrs(lane, first_slot, 0, 4, 0);
        for (int pass = 0; pass < passes; pass++)
          post_job(lane, first_slot, 1, pass == passes - 1, base);
      end
      updates_before = model.updates_computed;
      taken = llr_taken;
      for (int lane = first_lane; lane < first_lane + lanes; lane++)
        post_header_only(lane, first_slot, 4);
      wait_llr_taken(taken + 1);
      start = llr_header_cycle;
      wait_idle();
      updates = model.updates_computed - updates_before;
      longest = passes * WINDOW;
      rate = real'(updates) / real'(cycle - start);
      bound = real'(updates) / real'(longest + 32 * passes + 160);
      $display("%0d lanes: %0d updates in %0d cycles", lanes, updates, cycle - start);
    endtask

    task test_rate();
      int base;
      real rate;
      real bound;

      write_codes();
      make_window(1500);
      load_window();
      base = rng.range(0, 20'hFFFFF);

      measure_passes(1, 2, 0, 0, base, rate, bound);
      figure("single_lane_rate", rate);
      check(rate >= bound && rate <= 1.0, $sformatf("single lane rate %0.4f outside %0.4f to 1.0", rate, bound));

      // Every other lane alone, since each has its own credits
      for (int lane = 1; lane < LANES; lane++) begin
        measure_passes(1, 2, 0, 0, base, rate, bound, lane);
        check(rate >= bound && rate <= 1.0, $sformatf("lane %0d alone: rate %0.4f outside %0.4f to 1.0", lane, rate, bound));
      end

      // Start index 2l against a start one cycle later per lane keeps the lanes on different banks
      measure_passes(4, 3, 1, 2, base, rate, bound);
      figure("four_lane_rate", rate);
      check(rate >= bound && rate <= 4.0, $sformatf("four lane rate %0.4f outside %0.4f to 4.0", rate, bound));
      unload_window();
    endtask

    // Gated lanes and banks

    // Headers of one batch, each lane's spaced by its own gaps, merged into one time order
    task fire_headers(int batch);
      longint due[LANES];
      int fired[LANES];
      int remaining;
      for (int lane = 0; lane < LANES; lane++) begin
        due[lane] = cycle + 18 + 4 * (4 * batch) + lane;
        fired[lane] = 0;
      end
      remaining = 4 * LANES;
      while (remaining > 0) begin
        @(posedge vif.clk);
        for (int lane = 0; lane < LANES; lane++)
          if (fired[lane] < 4 && cycle >= due[lane]) begin
            post_header_only(lane, fired[lane], 1);
            fired[lane]++;
            remaining--;
            due[lane] = cycle + 18 + 4 * (4 * batch + fired[lane]) + lane;
          end
      end
    endtask

    task test_gate();
      int base;

      write_codes();
      make_window(1500);
      load_window();
      base = rng.range(0, 20'hFFFFF);

      // Short passes started after idle gaps swept across the lane and bank gate delays
      for (int batch = 0; batch < 3; batch++) begin
        for (int lane = 0; lane < LANES; lane++)
          for (int j = 0; j < 4; j++) begin
            send_descriptor(lane, j, make_params(base - 2032 + 32 * lane + 8 * j, 10, 30));
            send_llrs(lane, j, 0, 1, 0);
            post_job(lane, j, 1, 1, base);
          end
        fire_headers(batch);
        wait_idle();
      end

      // All four lanes on the same bank sequence, with residual reads of other rows at full rate
      for (int lane = 0; lane < LANES; lane++) begin
        send_descriptor(lane, 5, make_params(base + 2048 + lane, 10, 30));
        send_llrs(lane, 5, 0, 1, 0);
        post_job(lane, 5, 1, 1, base);
      end
      open_read_pass();
      read_beats(0, 1024);
      read_beats(0, 1024);
      for (int lane = 0; lane < LANES; lane++)
        post_header_only(lane, 5, 1);
      wait_reads_drained();
      wait_idle();
      close_read_pass();
      check(reads_checked == 2048, $sformatf("%0d of 2048 reads beside the passes were fixed", reads_checked));

      // A single update after a long idle time
      wait_cycles(300);
      send_descriptor(2, 6, make_params(base + 4095, 10, 30));
      send_llrs(2, 6, 0, 1, 1);
      post_job(2, 6, 1, 1, base);
      wait_idle();
      unload_window();
    endtask

    // Resets

    task core_reset_assert();
      vif.rst_n = 0;
      desc_queue.delete();
      llr_queue.delete();
      seg_in_queue.delete();
      res_req_queue.delete();
      vif.desc_valid = 0;
      vif.llr_valid = 0;
      vif.seg_in_valid = 0;
      vif.seg_in_last = 0;
      vif.res_req_valid = 0;
      desc_fired = 0;
      llr_fired = 0;
      seg_in_fired = 0;
      res_req_fired = 0;
      read_expect.delete();
      read_release_pending = 0;
      read_open_shadow = 0;
      unload_requested = 0;
      unload_beat = 0;
      load_beat = 0;
      load_active = 0;
      llr_expect_header = 1;
      model.core_reset();
      sticky_reset();
    endtask

    longint release_cycle = 0;

    task core_reset_release();
      @(negedge vif.clk);
      vif.rst_n = 1;
      release_cycle = cycle;
    endtask

    // APB reset asserted a given time after an access starts
    task apb_reset_during(input bit write, input logic [11:0] addr, input logic [31:0] data, input real offset,
                                    output logic [31:0] rdata, output bit slverr, output bit aborted);
      fork
        apb_access(write, addr, data, rdata, slverr, aborted);
        begin
          wait (vif.apb_sel);
          #(offset);
          vif.apb_rst_n = 0;
          #(2.5 * apb_period_ns);
          vif.apb_rst_n = 1;
        end
      join
    endtask

    // Moves the core reset's release off the core clock's rising edges
    function real clear_of_clock_edge(real when);
      real phase;
      phase = when - 1.0 - period_ns / 2.0;
      phase = phase - period_ns * $floor(phase / period_ns);
      if (phase < 0.2 || phase > period_ns - 0.2)
        return when + 0.5;
      return when;
    endfunction

    // A CONTROL write swept across the release of the core reset. One that starts while rst_n
    // is low ends with slverr and no effect, and one that starts after the release takes effect.
    // The synchronizers leave either outcome open within two APB cycles before the release and
    // until the core's own synchronizer has released, but slverr and effect must still agree.
    task apb_across_core_release();
      logic [31:0] rdata;
      logic [31:0] value;
      bit slverr;
      bit aborted;
      real offset;
      real access_start;
      real release_time;
      bit effect;
      string outcomes;
      for (int step = 0; step < 64; step++) begin
        offset = -110.0 + step * 4.37;
        core_reset_assert();
        wait_cycles(6);
        @(negedge vif.apb_clk);
        access_start = $realtime + 6.0 * apb_period_ns;
        release_time = clear_of_clock_edge(access_start + offset);
        fork
          begin
            #(5.0 * apb_period_ns + 0.5);
            apb_access(1, REG_CONTROL, 32'h4, rdata, slverr, aborted);
          end
          begin
            #(release_time - $realtime);
            vif.rst_n = 1;
          end
        join
        wait_cycles(8);
        apb_read_checked(REG_CONTROL, value);
        effect = value[2];
        outcomes = {outcomes, $sformatf(" %0.1f:%0d%0d", release_time - access_start, slverr, effect)};
        check(!aborted, "CONTROL write across the core release was aborted");
        check(slverr != effect, $sformatf("CONTROL write %0.2f ns before the core release: slverr %0d, effect %0d",
                                          release_time - access_start, slverr, effect));
        if (release_time - access_start > 2.0 * apb_period_ns)
          check(slverr, $sformatf("CONTROL write that started %0.2f ns before the core release ended without slverr",
                                  release_time - access_start));
        if (access_start - release_time > 4.0 * period_ns + 2.0 * apb_period_ns)
          check(!slverr, $sformatf("CONTROL write that started %0.2f ns after the core release ended with slverr",
                                   access_start - release_time));
      end
      $display("CONTROL writes across the core release (ns from start to release: slverr, effect):%s", outcomes);
      apb_write_checked(REG_CONTROL, 32'h0);
    endtask

    task check_seg_in_quiet(int cycles);
      for (int k = 0; k < cycles; k++) begin
        @(posedge vif.clk);
        check(!vif.seg_in_ready, "seg_in_ready high after a core reset ended a load");
      end
    endtask

    task test_resets();
      int base;
      logic [31:0] value;
      logic [31:0] rdata;
      logic [31:0] word;
      bit slverr;
      bit aborted;
      realtime t0;
      real duration;
      int once;
      int none;
      replica_job job;

      write_codes();
      make_window(2000);
      load_window();
      base = rng.range(0, 20'hFFFFF);

      // APB reset swept across a DONE write: cleared once with its own data, or not at all
      t0 = $realtime;
      apb_write_checked(REG_STICKY, 32'h0);
      duration = $realtime - t0;
      once = 0;
      none = 0;
      for (int step = 0; step < 24; step++) begin
        clear_done();
        for (int slot = 0; slot < 4; slot++)
          post_job(0, slot, 0, 0, base);
        wait_idle();
        read_register(REG_DONE, value);
        check(value[3:0] == 4'hF, "empty add-backs did not set DONE");
        apb_reset_during(1, REG_DONE, 32'h5, (duration + 40.0) * step / 24.0 + rng.range(0, 999) / 1000.0,
                         rdata, slverr, aborted);
        read_register(REG_DONE, value);
        check(value[3:0] == 4'hF || value[3:0] == 4'hA,
              $sformatf("DONE of lane 0 reads 0x%08h after a write of 0x5 met an APB reset", value));
        if (value[3:0] == 4'hA)
          once++;
        else
          none++;
        for (int lane = 1; lane < LANES; lane++) begin
          read_register(REG_DONE + 12'(4 * lane), value);
          check(value == 0, $sformatf("DONE of lane %0d changed by an interrupted write", lane));
        end
      end
      $display("APB reset across a DONE write: %0d writes took effect, %0d did not", once, none);

      // The same across a JOB write: the subtract runs once or not at all
      prepare_slot(1, 4, make_params(start_ending_at(base, 64), 20, 32), 1);
      for (int step = 0; step < 6; step++) begin
        apb_write_checked(REG_DONE + 12'h4, 32'h10);
        word = pack_job(1, 4, 1, 0, base);
        apb_reset_during(1, REG_JOB, word, (duration + 20.0) * step / 6.0 + rng.range(0, 999) / 1000.0,
                         rdata, slverr, aborted);
        wait_idle_raw();
        read_register(REG_DONE + 12'h4, value);
        if (value[4])
          job = model.add_job(word);
        wait_idle();
        open_read_pass();
        read_beats(0, 32);
        close_read_pass();
      end

      // APB reset alone while the lanes run; the first access after it is a normal read
      for (int lane = 0; lane < LANES; lane++) begin
        prepare_slot(lane, 5, make_params(base + 16 * lane, 8, 30), 2);
        post_job(lane, 5, 1, 1, base);
      end
      wait_cycles(200);
      apb_reset_during(0, REG_STATUS, '0, 7.0, rdata, slverr, aborted);
      read_register(REG_ID, value);
      check(value == ID_VALUE, $sformatf("first read after an APB reset: ID reads 0x%08h", value));
      wait_idle();
      unload_window();

      // Core reset in mid-traffic: passes, residual reads, a held descriptor and a transfer in flight
      for (int lane = 0; lane < LANES; lane++) begin
        prepare_slot(lane, 6, make_params(base + 16 * lane, 8, 30), 2);
        post_job(lane, 6, 1, 1, base);
      end
      open_read_pass();
      read_beats(0, BEATS);
      post_descriptor(0, 6, make_params(base, 8, 30));
      llr_queue.push_back({1'b0, pack_llr_header(1, 7, 0, 1)});
      llr_queue.push_back({1'b0, rng.word32()});
      llr_queue.push_back({1'b0, rng.word32()});
      wait_cycles(rng.range(300, 900));
      #(rng.range(0, 8000) / 1000.0);
      core_reset_assert();

      // Accesses during the core reset give slverr and change nothing
      repeat (3)
        @(posedge vif.apb_clk);
      apb_access(1, REG_CONTROL, 32'h1, rdata, slverr, aborted);
      check(slverr, "CONTROL write during core reset gave no slverr");
      apb_access(1, REG_JOB, pack_job(2, 3, 0, 0, base), rdata, slverr, aborted);
      check(slverr, "JOB write during core reset gave no slverr");
      apb_access(0, REG_STATUS, '0, rdata, slverr, aborted);
      check(slverr, "STATUS read during core reset gave no slverr");

      // Words offered during reset are taken when the ports first come ready
      post_descriptor(2, 6, make_params(start_ending_at(base, 1500), 12, 36));
      post_llrs(3, 5, 0, 1, 1);
      wait_cycles(20);
      fork
        core_reset_release();
        begin
          @(posedge vif.rst_n);
          word = rng.word32();
          apb_write_checked(REG_CODE, word);
          model.write_code(0, 0, word);
        end
      join
      check_seg_in_quiet(32);
      wait_ports_drained();

      // Two synchronizer edges end the reset, and the header then takes its three cycles
      check(llr_header_cycle - release_cycle == 5,
            $sformatf("LLR header offered through the core reset taken %0d cycles after the release, expected 5",
                      llr_header_cycle - release_cycle));
      read_register(REG_CONTROL, value);
      check(value[2:0] == 0, $sformatf("CONTROL reads 0x%08h after the core reset", value));
      read_status(value);
      check(value[STATUS_IDLE] && value[11:0] == 0 && !value[STATUS_LOAD], $sformatf("STATUS reads 0x%08h after the core reset", value));
      read_register(REG_READY + 12'hC, value);
      check(value[5], "LLRs taken in the first cycle after the core reset did not complete the buffer");

      // Rebuild: codes, window, then replicas through the descriptor taken at the release
      for (int lane = 0; lane < LANES; lane++)
        for (int k = (lane == 0 ? 1 : 0); k < 8; k++) begin
          word = rng.word32();
          apb_write_checked(REG_CODE + 12'(32 * lane + 4 * k), word);
          model.write_code(lane, k, word);
        end
      make_window(2000);
      load_window();
      send_llrs(2, 6, 0, 1, 1);
      post_job(2, 6, 1, 1, base);
      post_job(0, 6, 0, 0, base);
      post_job(3, 5, 1, 1, base);
      wait_idle();
      unload_window();

      // Core reset during a load, then during an unload
      make_window(2000);
      write_control(1, 0, 0);
      for (int beat = 0; beat < BEATS; beat++)
        seg_in_queue.push_back({beat == BEATS - 1, pack_sample(loaded_i[2 * beat + 1], loaded_q[2 * beat + 1]),
                                pack_sample(loaded_i[2 * beat], loaded_q[2 * beat])});
      wait (load_beat >= 700);
      #(rng.range(0, 8000) / 1000.0);
      core_reset_assert();
      wait_cycles(10);
      core_reset_release();
      check_seg_in_quiet(64);
      make_window(2000);
      load_window();
      unload_requested = 1;
      write_control(0, 1, 0);
      wait (unload_beat >= 600);
      #(rng.range(0, 8000) / 1000.0);
      core_reset_assert();
      wait_cycles(10);
      core_reset_release();
      for (int k = 0; k < 200; k++) begin
        @(posedge vif.clk);
        check(!vif.seg_out_valid, "seg_out_valid after a core reset ended the unload");
      end

      apb_across_core_release();

      // Core reset while an APB access is in flight
      fork
        apb_access(0, REG_STATUS, '0, rdata, slverr, aborted);
        begin
          wait (vif.apb_sel);
          #5.0;
          core_reset_assert();
        end
      join
      check(slverr, "access interrupted by a core reset completed without slverr");
      wait_cycles(10);
      core_reset_release();
      write_codes();
      make_window(2000);
      load_window();
      prepare_slot(1, 1, make_params(base + 100, 10, 30), 1);
      post_job(1, 1, 1, 1, base);
      wait_idle();
      unload_window();
    endtask

    // Core reset with updates in flight

    // Handshake outputs while the synchronizer still holds the reset
    task check_ports_held(string where);
      for (int k = 1; k <= SYNC_EDGES; k++) begin
        @(posedge vif.clk);
        check(!vif.seg_in_ready && !vif.desc_ready && !vif.llr_ready && !vif.res_req_ready && !vif.seg_out_valid && !vif.res_rsp_valid,
              $sformatf("%s: a ready or valid output is high at edge %0d of the reset synchronizer", where, k));
      end
    endtask

    // A descriptor and a completing LLR transfer for other slots, taken just after the release
    task offer_after_reset(int desc_lane, int desc_slot, int llr_lane, int llr_slot, int base);
      post_descriptor(desc_lane, desc_slot, make_params(start_ending_at(base, rng.range(256, 1024)), 12, 30));
      post_llrs(llr_lane, llr_slot, 0, 1, 1);
    endtask

    // One lane's pass is cut by the core reset while its update of a row of bank 4 sits between
    // the macro read and the write, at E3, E4 or E5. The pass has the banks to itself, because
    // stream beats only take banks that no lane wants, so the moment follows from the header that
    // starts it and the interface's latencies.
    task test_inflight();
      int base;
      int lane;
      int slot;
      int first;
      int update;
      int depth;
      int pulse;
      int taken;
      int latency;
      int next_lane;
      int next_slot;
      int llr_lane;
      int llr_slot;
      bit offer_at_release;
      longint header;
      longint moment;
      logic [31:0] value;
      string where;

      write_codes();
      make_window(2000);
      load_window();
      base = rng.range(0, 20'hFFFFF);

      for (int trial = 0; trial < 12; trial++) begin
        lane = trial % LANES;
        slot = trial % 2;
        depth = (trial / LANES) % 3;
        pulse = trial % 3;
        offer_at_release = trial % 2;
        next_lane = (lane + 1) % LANES;
        next_slot = 2 + trial % 2;
        llr_lane = (lane + 3) % LANES;
        llr_slot = 6 + trial % 2;
        where = $sformatf("trial %0d, lane %0d, update at E%0d", trial, lane, 3 + depth);

        // A subtract of one word (2,048 samples from index first) that waits for its header
        first = rng.range(0, 2047);
        send_descriptor(lane, slot, make_params(base + first, 12, 30));
        latency = int'(desc_taken_cycle - desc_offer_cycle);
        send_llrs(lane, slot, 0, 1, 0);
        post_job(lane, slot, 1, 1, base);

        // Residual reads, a held descriptor and an open LLR transfer beside the pass
        open_read_pass();
        read_beats(rng.range(0, BEATS - 1), 800);
        taken = llr_taken;
        post_header_only(lane, slot, 1);
        wait_llr_taken(taken + 1);
        header = llr_header_cycle;
        post_descriptor(lane, slot, make_params(base, 8, 30));
        llr_queue.push_back({1'b0, pack_llr_header((lane + 2) % LANES, 4 + trial % 2, 0, 1)});
        llr_queue.push_back({1'b0, rng.word32()});

        // Assert rst_n in the middle of the cycle that holds the update. The interface counts
        // latencies from the cycle of the header, which ends at the edge that the bench counts.
        update = rng.range(100, 300);
        update += (4 - first - update) & 7;
        moment = header - 1 + HEADER_TO_START + START_TO_FIRST_UPDATE + update + UPDATE_TO_READ + depth;
        stage = "waiting for the update of bank 4";
        wait (cycle >= moment);
        @(negedge vif.clk);
        #(rng.range(200, 1500) / 1000.0);
        core_reset_assert();
        if (!offer_at_release)
          offer_after_reset(next_lane, next_slot, llr_lane, llr_slot, base);

        // A pulse between two clock edges, over one edge, or over six
        if (pulse == 0) begin
          #2.0;
          vif.rst_n = 1;
          release_cycle = cycle;
        end else begin
          wait_cycles(pulse == 1 ? 1 : 6);
          core_reset_release();
        end
        check_ports_held(where);
        if (offer_at_release)
          offer_after_reset(next_lane, next_slot, llr_lane, llr_slot, base);
        wait_ports_drained();
        check(desc_taken_cycle - release_cycle == SYNC_EDGES + latency,
              $sformatf("%s: descriptor taken %0d cycles after the release, expected %0d",
                        where, desc_taken_cycle - release_cycle, SYNC_EDGES + latency));
        check(llr_header_cycle - release_cycle == SYNC_EDGES + HEADER_CYCLES,
              $sformatf("%s: LLR header taken %0d cycles after the release, expected %0d",
                        where, llr_header_cycle - release_cycle, SYNC_EDGES + HEADER_CYCLES));

        // No job from before the reset finishes
        wait_cycles(10);
        read_status(value);
        check(value[STATUS_IDLE] && value[11:0] == 0 && !value[STATUS_READ_OPEN] && !value[STATUS_LOAD],
              $sformatf("%s: STATUS reads 0x%08h after the core reset", where, value));
        for (int l = 0; l < LANES; l++) begin
          read_register(REG_DONE + 12'(4 * l), value);
          check(value == 0, $sformatf("%s: DONE of lane %0d reads 0x%08h after the core reset", where, l, value));
          read_register(REG_BUSY + 12'(4 * l), value);
          check(value == 0, $sformatf("%s: BUSY of lane %0d reads 0x%08h after the core reset", where, l, value));
          read_register(REG_READY + 12'(4 * l), value);
          check(value == (l == llr_lane ? 32'(1) << llr_slot : 32'(0)),
                $sformatf("%s: READY of lane %0d reads 0x%08h after the core reset", where, l, value));
        end

        // Reload, then the replica of the descriptor taken at the release
        write_codes();
        make_window(2000);
        load_window();
        send_llrs(next_lane, next_slot, 0, 1, 1);
        post_job(next_lane, next_slot, 1, 1, base);
        wait_idle();
        unload_window();
      end
      $display("inflight: 12 core resets in mid-pass, the last released at cycle %0d", release_cycle);
    endtask

    // Core resets across single accesses

    int cuts = 0;
    int cuts_in_window = 0;
    int cuts_okay_in_window = 0;
    int cuts_served_after = 0;
    int cuts_write_effect = 0;
    int cuts_in_reset = 0;
    real cuts_latest_slverr = 0.0;
    int next_in_reset = 0;
    int next_near_rise = 0;
    int next_near_rise_served = 0;
    int next_after_rise = 0;

    // One access with rst_n asserted offset ns after its setup phase, for the given core cycles,
    // and a CONTROL write of read_open right behind it
    task access_with_core_reset(input bit write, input logic [11:0] addr, input logic [31:0] data,
                                input real offset, input int cycles, output apb_result_t result,
                                output apb_result_t next, output realtime fall, output realtime rise);
      fork
        apb_access_timed(write, addr, data, result);
        begin
          wait (vif.apb_sel);
          apb_access_timed(1, REG_CONTROL, 32'h4, next, 1);
        end
        begin
          wait (vif.apb_sel);
          #(clear_of_clock_edge($realtime + offset) - $realtime);
          core_reset_assert();
          fall = $realtime;
          wait_cycles(cycles);
          core_reset_release();
          rise = $realtime;
        end
      join
    endtask

    typedef enum {
      CUT_SLVERR,
      CUT_IN_RESET,
      CUT_IN_WINDOW,
      CUT_SERVED_AFTER,
      CUT_MISSED
    } cut_outcome_t;

    // Sorts the response of a cut access by the rules of the interface. An access counts as
    // started when the APB side raises its request, 1.5 APB cycles after the master drives the
    // setup phase on a falling edge. An access that a core reset interrupts ends with slverr,
    // except where rst_n fell less than two APB cycles before the edge at which the master
    // took apb_ready, or where the access started at most two APB cycles before rst_n rose.
    // One that started in reset ends with slverr and no effect.
    //
    // The interface counts these times from the reset at the synchronizers, which can lag the
    // pin by one core period, so every rule below allows that period in its own direction.
    function cut_outcome_t judge_cut(string what, apb_result_t result, realtime fall, realtime rise,
                                     int cycles, real completion);
      realtime start;
      start = result.started + 1.5 * apb_period_ns;
      cuts++;
      if (fall - result.started > completion - 2.0 * apb_period_ns - period_ns)
        cuts_in_window++;
      check(!result.aborted, $sformatf("%s cut by a core reset was aborted", what));

      // A reset here lasts at most 12 core cycles, about six APB cycles. An access that ends while
      // rst_n is low therefore always meets the bounds after the fall and after the start, and
      // only the bound after the rise is checked.
      if (result.slverr) begin
        if (result.ended - rise > cuts_latest_slverr)
          cuts_latest_slverr = result.ended - rise;
        check(result.ended - rise <= 13.0 * apb_period_ns + period_ns,
              $sformatf("%s cut by a %0d-cycle core reset completed %0.2f ns after rst_n rose",
                        what, cycles, result.ended - rise));
        if (start > fall + period_ns && start < rise - 2.0 * apb_period_ns) begin
          cuts_in_reset++;
          return CUT_IN_RESET;
        end
        return CUT_SLVERR;
      end

      if (fall + period_ns > result.ended - 2.0 * apb_period_ns && fall < result.ended) begin
        cuts_okay_in_window++;
        return CUT_IN_WINDOW;
      end
      if (start >= rise - 2.0 * apb_period_ns) begin
        cuts_served_after++;
        return CUT_SERVED_AFTER;
      end
      fail($sformatf("%s cut by a %0d-cycle core reset %0.2f ns after its setup phase (%0.2f ns before it would complete) ended without slverr",
                     what, cycles, fall - result.started, result.started + completion - fall));
      return CUT_MISSED;
    endfunction

    // The CONTROL write behind a cut access starts 1.5 or 2.5 APB cycles after its setup phase,
    // because the handshake of the access before it may still hold the request back. It ends
    // with slverr and no effect when it started more than two APB cycles before rst_n rose, and
    // is served when it started after the rise. In between either may happen, but slverr and
    // effect must still agree.
    task judge_next(string what, apb_result_t result, apb_result_t next, realtime fall, realtime rise,
                    int cycles, output bit effect);
      logic [31:0] control;
      realtime earliest;
      realtime latest;
      real from_rise;
      string side;
      bit allowed;

      read_register(REG_CONTROL, control);
      check(control == 0 || control == 32'h4,
            $sformatf("CONTROL reads 0x%08h after the %s and the write behind it", control, what));
      effect = control[2];
      check(!next.aborted && next.started - result.ended < apb_period_ns,
            $sformatf("CONTROL write behind the %s did not follow it back to back", what));

      earliest = next.started + 1.5 * apb_period_ns;
      latest = next.started + 2.5 * apb_period_ns;
      allowed = next.slverr != effect;
      if (latest < rise - 2.0 * apb_period_ns) begin
        next_in_reset++;
        allowed &= next.slverr;
      end else if (earliest >= rise + period_ns) begin
        next_after_rise++;
        allowed &= !next.slverr;
      end else begin
        next_near_rise++;
        next_near_rise_served += int'(!next.slverr);
      end

      from_rise = next.started - rise;
      side = "after";
      if (from_rise < 0.0)
        side = "before";
      check(allowed, $sformatf("CONTROL write back to back after the %s cut by a %0d-cycle core reset %0.2f ns before its completion edge, setup phase %0.2f ns %s rst_n rose, ended with slverr %0d and effect %0d",
                               what, cycles, result.ended - fall, from_rise < 0.0 ? -from_rise : from_rise,
                               side, next.slverr, effect));
    endtask

    task read_id_after_cut(string what);
      logic [31:0] value;
      read_register(REG_ID, value);
      check(value == ID_VALUE, $sformatf("ID reads 0x%08h after a %s cut by a core reset", value, what));
    endtask

    // An add-back of a slot that the reset has left without a valid buffer, which runs as an
    // empty pass and sets DONE wherever the write takes effect
    task cut_job(real offset, int cycles, int lane, int slot, int base, real completion);
      apb_result_t result;
      apb_result_t next;
      realtime fall;
      realtime rise;
      logic [31:0] word;
      logic [31:0] done;
      replica_job job;
      string what;
      cut_outcome_t outcome;
      bit effect;

      word = pack_job(lane, slot, 0, 0, base);
      what = $sformatf("JOB write to lane %0d slot %0d", lane, slot);
      access_with_core_reset(1, REG_JOB, word, offset, cycles, result, next, fall, rise);
      outcome = judge_cut(what, result, fall, rise, cycles, completion);
      judge_next(what, result, next, fall, rise, cycles, effect);
      write_control(0, 0, 0);
      read_id_after_cut("JOB write");

      // A job that ran after the reset joins the model
      wait_idle_raw();
      read_register(REG_DONE + 12'(4 * lane), done);
      check((done & ~(32'(1) << slot)) == 0, $sformatf("%s: DONE of the lane reads 0x%08h after the cut", what, done));
      if (done[slot])
        job = model.add_job(word);
      wait_idle();

      if (outcome == CUT_IN_WINDOW)
        check(!done[slot], $sformatf("%s ended without slverr %0.2f ns before its completion edge, but its job ran after the reset",
                                     what, result.ended - fall));
      else if (outcome == CUT_SERVED_AFTER)
        check(done[slot], $sformatf("%s served after a %0d-cycle core reset set no DONE bit", what, cycles));
      else if (outcome == CUT_IN_RESET)
        check(!done[slot], $sformatf("%s started in a %0d-cycle core reset, but its job ran after the reset", what, cycles));
      else if (outcome == CUT_SLVERR && done[slot])
        cuts_write_effect++;
    endtask

    // STATUS with the load engine enabled or a read pass open, which a core reset clears
    task cut_status(real offset, int cycles, int pattern, real completion);
      apb_result_t result;
      apb_result_t next;
      realtime fall;
      realtime rise;
      logic [31:0] expected;
      logic [31:0] held;
      logic [31:0] after;
      bit load;
      bit read_open;
      bit effect;
      string what;
      cut_outcome_t outcome;

      load = pattern != 2;
      read_open = pattern != 1;
      apb_write_checked(REG_CONTROL, {29'd0, read_open, 1'b0, load});
      expected = (32'(1) << STATUS_IDLE) | (32'(load) << STATUS_LOAD) | (32'(read_open) << STATUS_READ_OPEN);
      read_status(held);
      check(held == expected, $sformatf("STATUS reads 0x%08h before the cut, expected 0x%08h", held, expected));

      what = $sformatf("STATUS read of 0x%08h", held);
      access_with_core_reset(0, REG_STATUS, '0, offset, cycles, result, next, fall, rise);
      outcome = judge_cut(what, result, fall, rise, cycles, completion);
      judge_next(what, result, next, fall, rise, cycles, effect);
      read_id_after_cut("STATUS read");

      // The reset clears load and read_open, and only the write behind the cut may open a pass
      expected = (32'(1) << STATUS_IDLE) | (32'(effect) << STATUS_READ_OPEN);
      read_status(after);
      check(after == expected, $sformatf("STATUS reads 0x%08h after the core reset, expected 0x%08h", after, expected));
      write_control(0, 0, 0);

      if (outcome == CUT_SLVERR || outcome == CUT_IN_RESET)
        check(result.rdata == 0, $sformatf("%s ended with slverr and read data 0x%08h", what, result.rdata));
      else if (outcome == CUT_IN_WINDOW)
        check(result.rdata == held, $sformatf("%s ended without slverr inside the window and returned 0x%08h",
                                              what, result.rdata));
      else if (outcome == CUT_SERVED_AFTER)
        check(result.rdata == 32'(1) << STATUS_IDLE,
              $sformatf("%s served after the core reset returned 0x%08h", what, result.rdata));
    endtask

    // JOB writes and STATUS reads cut by core resets of 1 to 12 cycles, with rst_n falling
    // anywhere from the setup phase to the edge at which the master takes apb_ready
    task test_cuts();
      apb_result_t result;
      logic [31:0] value;
      real completion;
      real job_completion;
      real step;
      real first;
      real offset;
      int steps;
      int steps_per_cycle;
      int lengths_per_step;
      int cycles;
      int base;
      int count;
      replica_job job;

      base = rng.range(0, 20'hFFFFF);

      // Uncut accesses give the completion edge
      apb_access_timed(0, REG_STATUS, '0, result);
      check(!result.slverr && !result.aborted, "uncut STATUS read gave slverr");
      completion = result.ended - result.started;
      apb_access_timed(1, REG_JOB, pack_job(0, 0, 0, 0, base), result);
      check(!result.slverr && !result.aborted, "uncut JOB write gave slverr");
      job = model.add_job(pack_job(0, 0, 0, 0, base));
      job_completion = result.ended - result.started;
      wait_idle();
      read_register(REG_DONE, value);
      check(value == 1, $sformatf("an empty add-back of lane 0 slot 0 left DONE at 0x%08h", value));
      check(job_completion - completion < 0.01 && completion - job_completion < 0.01,
            $sformatf("a JOB write completed %0.2f ns after its setup phase, a STATUS read after %0.2f ns",
                      job_completion, completion));

      // Steps of 1.3 ns meet every core clock phase six times or more, and starting 0.37 ns
      // after the setup phase keeps every step clear of the APB clock's edges. The reset lengths
      // cycle with the steps rather than forming the full cross product, which took six times as
      // long. Any steps_per_cycle steps in a row, one core cycle of the sweep, meet all twelve.
      // The last step stays 0.5 ns before the completion edge, because clear_of_clock_edge can
      // move a fall that much later.
      step = 1.3;
      first = 0.37;
      steps = int'($ceil((completion - 0.5 - first) / step));
      steps_per_cycle = int'($floor(period_ns / step));
      lengths_per_step = (12 + steps_per_cycle - 1) / steps_per_cycle;
      count = 0;
      for (int k = 0; k < steps; k++) begin
        offset = first + k * step;
        for (int n = 0; n < lengths_per_step; n++) begin
          cycles = 1 + (k * lengths_per_step + n) % 12;
          cut_job(offset, cycles, count % LANES, (count / LANES) % desc_entries, base, completion);
          cut_status(offset, cycles, 1 + count % 3, completion);
          count++;
        end
      end
      $display("cuts: %0d accesses, completed %0.2f ns after the setup phase when uncut, %0d cut in the window and %0d of those OKAY, %0d served after a short reset, %0d started in reset, %0d slverr writes with effect, slverr at most %0.2f ns after the rise of rst_n",
               cuts, completion, cuts_in_window, cuts_okay_in_window, cuts_served_after, cuts_in_reset, cuts_write_effect, cuts_latest_slverr);
      $display("cuts: CONTROL writes behind them, %0d started in reset, %0d near the rise (%0d served), %0d after it",
               next_in_reset, next_near_rise, next_near_rise_served, next_after_rise);
    endtask

    // Saturation

    // Two lanes meet on one sample in either order: accept the second order where it differs
    task allow_either_order(replica_job first, replica_job second);
      for (int k = 0; k < second.count(); k++) begin
        int index;
        int offset;
        int one_i;
        int one_q;
        int other_i;
        int other_q;
        index = second.first_index + k;
        offset = index - first.first_index;
        if (offset < 0 || offset >= first.count())
          continue;
        one_i = saturate_sample(saturate_sample(model.window_i[index] + first.update_i[offset]) + second.update_i[k]);
        one_q = saturate_sample(saturate_sample(model.window_q[index] + first.update_q[offset]) + second.update_q[k]);
        other_i = saturate_sample(saturate_sample(model.window_i[index] + second.update_i[k]) + first.update_i[offset]);
        other_q = saturate_sample(saturate_sample(model.window_q[index] + second.update_q[k]) + first.update_q[offset]);
        if (one_i != other_i || one_q != other_q) begin
          alternative_valid[index] = 1;
          alternative_i[index] = other_i;
          alternative_q[index] = other_q;
        end
      end
    endtask

    task test_saturate();
      int base;
      int either;
      logic [31:0] value;
      replica_job slow;
      replica_job older;
      replica_job newer;
      replica_job first;
      replica_job second;

      expect_order_hazards = 1;
      write_codes();
      for (int i = 0; i < WINDOW; i++) begin
        loaded_i[i] = rng.chance(50) ? rng.range(31000, 32767) : -rng.range(31000, 32768);
        loaded_q[i] = rng.chance(50) ? rng.range(31000, 32767) : -rng.range(31000, 32768);
      end
      load_window();
      base = rng.range(0, 20'hFFFFF);

      // One slot: subtract, then add-back, in the order written
      prepare_slot(0, 0, make_params(start_ending_at(base, 2048), 255, 63), 1);
      post_job(0, 0, 1, 1, base);
      post_job(0, 0, 0, 0, base);
      wait_idle();
      read_register(REG_STICKY, value);
      check(value[3:0] == 4'h8, $sformatf("STICKY reads 0x%08h after saturating passes of one lane", value));
      apb_write_checked(REG_STICKY, 32'h8);

      // One lane: when the long pass ends, the add-back starts ahead of the older subtract
      prepare_slot(1, 4, make_params(base + 2048, 255, 63), 1);
      post_job(1, 4, 1, 1, base);
      wait_idle();
      prepare_slot(1, 2, make_params(base + 2048, 20, 30), 1);
      prepare_slot(1, 3, make_params(base + 2560, 255, 63), 1);
      write_job(1, 2, 1, 1, base, slow);
      write_job(1, 3, 1, 1, base, older);
      write_job(1, 4, 0, 0, base, newer);
      wait_idle_raw();
      model.retire(slow);
      model.retire(newer);
      model.retire(older);
      wait_idle();
      unload_window();

      // Two lanes on the same samples, an add-back against a subtract
      prepare_slot(2, 5, make_params(start_ending_at(base, 2048), 255, 63), 1);
      post_job(2, 5, 1, 1, base);
      wait_idle();
      prepare_slot(3, 6, make_params(start_ending_at(base, 2048) + 3, 230, 55), 1);
      write_job(2, 5, 0, 0, base, first);
      write_job(3, 6, 1, 1, base, second);
      wait_idle_raw();
      allow_either_order(first, second);
      either = 0;
      for (int i = 0; i < WINDOW; i++)
        either += alternative_valid[i];
      $display("two-lane saturation: %0d samples depend on the arrival order", either);
      check(either > 0, "stimulus gave no sample whose value depends on the order");
      model.retire(first);
      model.retire(second);
      wait_idle();
      unload_window();
      for (int i = 0; i < WINDOW; i++)
        alternative_valid[i] = 0;
    endtask

    // Backpressure and gaps

    task test_backpressure();
      int base;
      logic [31:0] value;
      real rate;
      real bound;
      longint start;
      int reads_before;
      int taken;

      gap_percent = 30;
      seg_out_ready_percent = 60;
      res_rsp_ready_percent = 50;
      write_codes();
      make_window(2000);
      load_window();
      base = rng.range(0, 20'hFFFFF);

      // Early last: the load ends there and flags the error
      apb_write_checked(REG_STICKY, 32'h7);
      expect_seg_error = 0;
      make_window(2000);
      load_window(99);
      check(expect_seg_error, "bench did not see the early last");
      read_register(REG_STICKY, value);
      check(value[1], "STICKY.seg_error not set by an early last");
      read_register(REG_STATUS, value);
      check(!value[STATUS_LOAD], "load still enabled after its last beat");
      apb_write_checked(REG_STICKY, 32'h2);
      read_register(REG_STICKY, value);
      check(!value[1], "STICKY.seg_error did not clear");

      // Late last: the count wraps and beats 2,048 and 2,049 land on samples 0 to 3
      make_window(2000);
      load_done = 0;
      write_control(1, 0, 0);
      for (int beat = 0; beat < BEATS + 2; beat++) begin
        int k;
        k = beat % BEATS;
        if (beat >= BEATS) begin
          loaded_i[2 * k] = rng.range(-2000, 2000);
          loaded_i[2 * k + 1] = rng.range(-2000, 2000);
        end
        seg_in_queue.push_back({beat == BEATS + 1, pack_sample(loaded_i[2 * k + 1], loaded_q[2 * k + 1]),
                                pack_sample(loaded_i[2 * k], loaded_q[2 * k])});
      end
      stage = "loading the window";
      wait (load_done);
      read_register(REG_STICKY, value);
      check(value[1], "STICKY.seg_error not set by a late last");
      apb_write_checked(REG_STICKY, 32'h2);

      // Lanes on all even or all odd banks leave no free pair, so the first read beats must force their way
      gap_percent = 0;
      res_rsp_ready_percent = 100;
      for (int lane = 0; lane < LANES; lane++) begin
        send_descriptor(lane, 0, make_params(base + 2048 + 3 * lane, 8, 30));
        send_llrs(lane, 0, 0, 1, 0);
        post_job(lane, 0, 1, 1, base);
      end
      open_read_pass();
      read_beats(0, 1024);
      read_beats(0, 1024);
      wait (reads_taken > 0);
      reads_before = reads_returned;
      taken = llr_taken;
      for (int lane = 0; lane < LANES; lane++)
        post_header_only(lane, 0, 1);
      wait_llr_taken(taken + 1);
      start = llr_header_cycle;
      wait_idle();
      rate = real'(reads_returned - reads_before) / real'(cycle - start);
      figure("forced_read_rate", rate);
      check(rate >= 1.0 / 12.0, $sformatf("read beats came at %0.4f a cycle against lanes on every pair", rate));
      wait_reads_drained();

      // Lanes on distinct banks with residual reads every cycle: the lanes keep their rate
      for (int lane = 0; lane < LANES; lane++) begin
        send_descriptor(lane, 1, make_params(base + 2 * lane, 6, 30));
        send_llrs(lane, 1, 0, 4, 0);
        post_job(lane, 1, 1, 0, base);
        post_job(lane, 1, 1, 1, base);
      end
      for (int round = 0; round < 8; round++)
        read_beats(0, 1024);
      begin
        longint updates_before;
        updates_before = model.updates_computed;
        taken = llr_taken;
        for (int lane = 0; lane < LANES; lane++)
          post_header_only(lane, 1, 4);
        wait_llr_taken(taken + 1);
        start = llr_header_cycle;
        wait_idle();
        rate = real'(model.updates_computed - updates_before) / real'(cycle - start);
        bound = 3.5;
        figure("four_lane_rate_with_reads", rate);
        check(rate >= bound, $sformatf("four lanes reached %0.4f updates a cycle under full-rate reads", rate));
      end
      res_req_queue.delete();
      wait_reads_drained();
      close_read_pass();

      // Add-backs and fresh subtracts with gaps and backpressure everywhere
      gap_percent = 30;
      res_rsp_ready_percent = 40;
      for (int lane = 0; lane < LANES; lane++) begin
        post_job(lane, 0, 0, 0, base);
        prepare_slot(lane, 2, make_params(base + rng.range(-3000, 3000), 9, 30), 2);
        post_job(lane, 2, 1, 1, base);
      end
      open_read_pass();
      read_beats(rng.range(0, 2047), 600);
      wait_reads_drained();
      wait_idle();
      read_beats(0, 300);
      close_read_pass();
      unload_window();
    endtask
    // Sustained workload

    bit reading = 0;

    task despreader_reads();
      int beat;
      beat = 0;
      while (reading) begin
        wait_cycles(30);
        res_req_queue.push_back(11'(beat));
        beat = (beat + 1) % BEATS;
      end
    endtask

    // Packet of one or two words placed so that length samples fall in the window
    function replica_params_t workload_params(int base, int length, output int words);
      int samples;
      int first;
      words = length > 2048 ? 2 : rng.range(1, 2);
      samples = 2048 * words;
      if (length == samples && rng.chance(50))
        first = rng.range(0, WINDOW - samples);
      else if (rng.chance(50))
        first = WINDOW - length;
      else
        first = length - samples;
      return make_params(base + first, rng.range(4, 8), rng.range(16, 48));
    endfunction

    // Every lane gets the same pass lengths in its own order, so no lane runs alone at the end
    function void shuffle_lengths(ref int lengths[$], output int order[$]);
      order = lengths;
      for (int k = order.size() - 1; k > 0; k--) begin
        int other;
        int held;
        other = rng.range(0, k);
        held = order[k];
        order[k] = order[other];
        order[other] = held;
      end
    endfunction

    task test_workload();
      int base;
      int rounds;
      int slots;
      int words;
      int taken;
      int next_slot[LANES];
      int round_of[LANES];
      int first_words[LANES][4];
      int lengths[$];
      int order[$];
      int lane_lengths[LANES][$];
      int pending_jobs[LANES][$];
      longint start;
      longint finish;
      longint updates_before;
      longint last_reopen;
      int reads_before;
      int reads_in_interval;
      logic [31:0] status;
      logic [31:0] busy;
      bit all_written;
      real interval;

      rounds = 2;
      void'($value$plusargs("rounds=%d", rounds));
      slots = 4;
      for (int k = 0; k < slots * rounds; k++)
        lengths.push_back(rng.range(512, WINDOW));
      for (int lane = 0; lane < LANES; lane++) begin
        shuffle_lengths(lengths, order);
        lane_lengths[lane] = order;
      end
      write_codes();
      make_window(1500);
      load_window();
      figure("load_cycles", real'(load_last_cycle - load_first_cycle + 1));
      base = rng.range(0, 20'hFFFFF);
      open_read_pass();

      // First round: every queue filled with subtracts that wait for a header to complete them
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < slots; slot++) begin
          send_descriptor(lane, slot, workload_params(base, lane_lengths[lane].pop_front(), words));
          send_llrs(lane, slot, 0, words, 0);
          post_job(lane, slot, 1, 1, base);
          first_words[lane][slot] = words;
        end
      updates_before = model.updates_computed;
      taken = llr_taken;
      for (int slot = 0; slot < slots; slot++)
        for (int lane = 0; lane < LANES; lane++)
          post_header_only(lane, slot, first_words[lane][slot]);
      wait_llr_taken(taken + 1);
      start = llr_header_cycle;
      $display("FIGURE workload_start_ns %0.1f", real'($realtime));
      reads_before = reads_returned;
      reading = 1;
      fork
        despreader_reads();
      join_none

      // Later rounds: add back the slot's replica and subtract a fresh one, keeping every queue full
      for (int lane = 0; lane < LANES; lane++) begin
        next_slot[lane] = 0;
        round_of[lane] = 1;
      end
      last_reopen = cycle;
      do begin
        all_written = 1;
        read_status(status);
        for (int lane = 0; lane < LANES; lane++) begin
          int free;
          free = 4 - int'(status[3 * lane +: 3]);
          while (free > 0 && pending_jobs[lane].size() != 0) begin
            int code;
            code = pending_jobs[lane].pop_front();
            post_job(lane, code >> 1, code & 1, code & 1, base);
            free--;
          end
          if (round_of[lane] < rounds) begin
            all_written = 0;
            if (pending_jobs[lane].size() == 0) begin
              apb_read_checked(REG_BUSY + 12'(4 * lane), busy);
              if (!busy[next_slot[lane]]) begin
                int slot;
                slot = next_slot[lane];
                send_descriptor(lane, slot, workload_params(base, lane_lengths[lane].pop_front(), words));
                send_llrs(lane, slot, 0, words, 1);
                pending_jobs[lane].push_back(2 * slot);
                pending_jobs[lane].push_back(2 * slot + 1);
                next_slot[lane] = (slot + 1) % slots;
                if (next_slot[lane] == 0)
                  round_of[lane]++;
              end
            end
          end
          if (pending_jobs[lane].size() != 0)
            all_written = 0;
        end

        // Reopen the read pass now and then, so the despreader waits for marked add-backs
        if (!all_written && cycle - last_reopen > 8000) begin
          wait_reads_drained();
          write_control(0, 0, 0);
          open_read_pass();
          last_reopen = cycle;
        end
      end while (!all_written);
      wait_idle();
      finish = cycle;
      $display("FIGURE workload_end_ns %0.1f", real'($realtime));
      reads_in_interval = reads_returned - reads_before;
      reading = 0;
      interval = real'(finish - start);
      figure("updates_per_cycle", real'(model.updates_computed - updates_before) / interval);
      figure("cycles", interval);
      figure("read_beats_per_cycle", real'(reads_in_interval) / interval);
      check(reads_in_interval >= int'(interval / 30.0) - 4,
            $sformatf("%0d residual beats in %0.0f cycles is less than one in 30", reads_in_interval, interval));
      $display("workload: %0d updates in %0.0f cycles, %0d residual beats, %0d of them checked",
               model.updates_computed - updates_before, interval, reads_in_interval, reads_checked);
      wait_cycles(40);
      wait_reads_drained();
      close_read_pass();
      unload_window();
      figure("unload_cycles", real'(unload_last_cycle - unload_first_cycle + 1));
    endtask

    // Idle window

    task test_idle();
      int idle_cycles;
      int posted;

      idle_cycles = 26500;
      void'($value$plusargs("idle_cycles=%d", idle_cycles));
      write_codes();
      make_window(1500);
      load_window();
      open_read_pass();
      check_read_latency = 1;
      $display("FIGURE idle_start_ns %0.1f", real'($realtime));
      posted = 0;
      for (int k = 0; k < idle_cycles / 30; k++) begin
        wait_cycles(30);
        res_req_queue.push_back(11'(k % BEATS));
        posted++;
      end
      $display("FIGURE idle_end_ns %0.1f", real'($realtime));
      figure("idle_cycles", real'(idle_cycles));
      wait_reads_drained();
      check_read_latency = 0;
      close_read_pass();
      check(reads_checked == posted, $sformatf("%0d of %0d idle reads checked", reads_checked, posted));
    endtask

    // Slot states and generations

    // Jobs waiting to be written as the lanes' queues make room
    typedef struct {
      int slot;
      bit subtract;
      bit last_window;
      int base;
    } job_request_t;
    job_request_t job_backlog[LANES][$];

    task queue_job(int lane, int slot, bit subtract, bit last_window, int base);
      job_request_t request;
      request.slot = slot;
      request.subtract = subtract;
      request.last_window = last_window;
      request.base = base & 20'hFFFFF;
      job_backlog[lane].push_back(request);
    endtask

    task flush_jobs();
      logic [31:0] status;
      bit left;
      stage = "writing queued jobs";
      do begin
        left = 0;
        read_status(status);
        for (int lane = 0; lane < LANES; lane++) begin
          int free;
          free = 4 - int'(status[3 * lane +: 3]);
          while (free > 0 && job_backlog[lane].size() != 0) begin
            job_request_t request;
            request = job_backlog[lane].pop_front();
            post_job(lane, request.slot, request.subtract, request.last_window, request.base);
            free--;
          end
          if (job_backlog[lane].size() != 0)
            left = 1;
        end
      end while (left);
    endtask

    // READY of a lane against the model; a slot with a job still unfinished may read either way
    task check_ready(int lane, string where);
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] either;

      // The slot state follows the last word's handshake by a few cycles
      wait_cycles(8);
      apb_read_checked(REG_READY + 12'(4 * lane), value);
      expected = '0;
      either = '0;
      for (int slot = 0; slot < desc_entries; slot++)
        expected[slot] = model.new_state[lane][slot] == BUFFER_COMPLETE;
      foreach (model.jobs[j])
        if (model.jobs[j].lane == lane)
          either[model.jobs[j].slot] = 1;
      check((value & ~either) == (expected & ~either),
            $sformatf("%s: READY of lane %0d reads 0x%08h, expected 0x%08h", where, lane, value, expected));
    endtask

    task check_all_ready(string where);
      for (int lane = 0; lane < LANES; lane++)
        check_ready(lane, where);
    endtask

    function void random_words(int count, output logic [31:0] words[$]);
      words.delete();
      for (int w = 0; w < count; w++)
        words.push_back(rng.word32());
    endfunction

    task post_llr_words(int lane, int slot, int first, logic [31:0] words[$], bit complete);
      llr_queue.push_back({words.size() == 0, pack_llr_header(lane, slot, first, complete)});
      foreach (words[w])
        llr_queue.push_back({w == words.size() - 1, words[w]});
    endtask

    // Every slot of every lane through its buffer states, with READY read after each step
    task slot_states();
      int taken;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int slot = 0; slot < desc_entries; slot++) begin
          send_descriptor(lane, slot, make_params(rng.range(0, 20'hFFFFF), 4, rng.range(8, 63)));
          check_ready(lane, "after a descriptor");
          send_llrs(lane, slot, 0, slot_words / 2, 0);
          check_ready(lane, "after a transfer that leaves the buffer filling");
          send_llrs(lane, slot, slot_words / 2, slot_words - slot_words / 2, 1);
          check_ready(lane, "after a completing transfer");
        end

        // A header for a complete buffer waits until a descriptor of its slot empties the buffer
        for (int slot = 0; slot < desc_entries; slot++) begin
          taken = llr_taken;
          post_llrs(lane, slot, 0, slot_words, 1);
          stage = "holding an LLR header";
          wait_cycles(48);
          check(llr_taken == taken, $sformatf("LLR header for the complete buffer of lane %0d slot %0d was not held", lane, slot));
          send_descriptor(lane, slot, make_params(rng.range(0, 20'hFFFFF), 4, rng.range(8, 63)));
          check(llr_taken == taken + slot_words + 1, $sformatf("held transfer for lane %0d slot %0d was not taken after the descriptor", lane, slot));
          check_all_ready("after a descriptor released a held header");
        end
      end
    endtask

    // Descriptors that land inside a transfer of their slot, so that later words take the new weight.
    // The pass covers the word beside the descriptor and the one after it.
    task descriptor_in_transfer();
      int slot;
      int taken;
      int landed[LANES];
      replica_params_t params[LANES];
      logic [31:0] words[$];
      slot = desc_entries - 1;
      for (int lane = 0; lane < LANES; lane++) begin
        params[lane] = make_params(rng.range(0, 20'hFFFFF), 5, 9);
        send_descriptor(lane, slot, params[lane]);
        random_words(slot_words, words);
        taken = llr_taken;
        post_llr_words(lane, slot, 0, words, 1);
        stage = "waiting for the first LLR words";
        wait (llr_taken >= taken + 2 + lane);
        params[lane].weight = 63;
        params[lane].amplitude = 4;
        desc_transfer_word = -1;
        post_descriptor(lane, slot, params[lane]);
        wait_ports_drained();
        landed[lane] = desc_transfer_word;
        check(landed[lane] > 0 && landed[lane] < slot_words,
              $sformatf("descriptor for lane %0d slot %0d did not land inside its transfer (word %0d)", lane, slot, landed[lane]));
      end
      check_all_ready("after descriptors inside transfers");
      for (int lane = 0; lane < LANES; lane++)
        if (landed[lane] > 0)
          post_job(lane, slot, 1, 1, params[lane].start + 2048 * landed[lane]);
      wait_idle();
      unload_window();
    endtask

    // Full-length packets in every slot of every lane over several generations. Each generation
    // subtracts a short piece of the packet's first symbols, and then one of its last symbols with
    // the last-window flag. The previous generation's pieces are added back after the new
    // descriptor, as a canceller would, so the add-backs must keep to the committed parameters.
    task edge_reads(string what);
      int reads_before;
      reads_before = reads_checked;
      open_read_pass();
      read_beats(0, 128);
      read_beats(BEATS - 128, 128);
      close_read_pass();
      check(reads_checked - reads_before == 256, $sformatf("edge reads %s were not all fixed", what));
    endtask

    task generations(int count);
      int first_window[LANES][32];
      int last_window[LANES][32];
      int previous_first[LANES][32];
      int previous_last[LANES][32];
      int packet_samples;
      int held_slot;
      int taken;
      logic [31:0] words[$];
      packet_samples = 2048 * slot_words;
      for (int generation = 0; generation < count; generation++) begin
        for (int lane = 0; lane < LANES; lane++)
          for (int slot = 0; slot < desc_entries; slot++) begin
            replica_params_t params;
            params = make_params(rng.range(0, 20'hFFFFF), 1, rng.range(24, 63));
            post_descriptor(lane, slot, params);
            random_words(slot_words, words);
            post_llr_words(lane, slot, 0, words, 1);
            previous_first[lane][slot] = first_window[lane][slot];
            previous_last[lane][slot] = last_window[lane][slot];
            first_window[lane][slot] = params.start - WINDOW + rng.range(64, 256);
            last_window[lane][slot] = params.start + packet_samples - rng.range(64, 256);
          end
        wait_ports_drained();
        check_all_ready($sformatf("generation %0d loaded", generation));

        // Add back the previous generation and subtract the first symbols of this one
        for (int lane = 0; lane < LANES; lane++)
          for (int slot = 0; slot < desc_entries; slot++) begin
            if (generation > 0) begin
              queue_job(lane, slot, 0, 0, previous_first[lane][slot]);
              queue_job(lane, slot, 0, 0, previous_last[lane][slot]);
            end
            queue_job(lane, slot, 1, 0, first_window[lane][slot]);
          end
        flush_jobs();
        wait_idle();
        check_all_ready($sformatf("generation %0d in use", generation));
        edge_reads($sformatf("after generation %0d's first subtracts", generation));

        // A descriptor for a buffer in use waits for the commit
        held_slot = generation % desc_entries;
        taken = desc_taken;
        post_descriptor(generation % LANES, held_slot, make_params(rng.range(0, 20'hFFFFF), 1, 32));
        stage = "holding a descriptor";
        wait_cycles(48);
        check(desc_taken == taken, $sformatf("descriptor for lane %0d slot %0d taken while its new buffer was in use",
                                             generation % LANES, held_slot));

        // Last symbols and the commit
        for (int lane = 0; lane < LANES; lane++)
          for (int slot = 0; slot < desc_entries; slot++)
            queue_job(lane, slot, 1, 1, last_window[lane][slot]);
        flush_jobs();
        wait_ports_drained();
        wait_idle();
        check_all_ready($sformatf("generation %0d committed", generation));
        edge_reads($sformatf("after generation %0d's commits", generation));
      end

      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < desc_entries; slot++) begin
          queue_job(lane, slot, 0, 0, first_window[lane][slot]);
          queue_job(lane, slot, 0, 0, last_window[lane][slot]);
        end
      flush_jobs();
      edge_reads("after the last add-backs");
      check_restored("generations");
    endtask

    // Collisions

    localparam int VICTIM_SLOT = 8;
    localparam int TWIN_SLOT = 9;

    // Slot whose current and new buffers hold the same replica, so that an add-back and a
    // subtract of one window cancel. The commit comes from a pass with no sample in the window.
    task prepare_twin_slot(int lane, int slot, int start);
      logic [31:0] words[$];
      random_words(1, words);
      send_descriptor(lane, slot, make_params(start, 1, 32));
      post_llr_words(lane, slot, 0, words, 1);
      wait_ports_drained();
      post_job(lane, slot, 1, 1, start + 20'h40000);
      post_llr_words(lane, slot, 0, words, 1);
      wait_ports_drained();
    endtask

    int twin_start[LANES][2];
    bit feeding = 0;
    bit feeder_running = 0;

    // Short passes over the window's last 16 to 64 samples on every lane but one, in add-back
    // and subtract pairs that cancel. Their first samples fall on any bank.
    task feed_short_passes(int quiet_lane);
      int step[LANES];
      int window[LANES][2];
      logic [31:0] status;
      for (int lane = 0; lane < LANES; lane++)
        step[lane] = 0;
      while (feeding || step[0] % 4 != 0 || step[1] % 4 != 0 || step[2] % 4 != 0 || step[3] % 4 != 0) begin
        read_status(status);
        for (int lane = 0; lane < LANES; lane++) begin
          int free;
          if (lane == quiet_lane)
            continue;
          free = 4 - int'(status[3 * lane +: 3]);
          while (free > 0 && (feeding || step[lane] % 4 != 0)) begin
            int k;
            k = step[lane] % 2;
            if (step[lane] % 4 < 2)
              window[lane][k] = twin_start[lane][k] - WINDOW + rng.range(16, 64);
            post_job(lane, TWIN_SLOT + k, step[lane] % 4 >= 2, 0, window[lane][k]);
            step[lane]++;
            free--;
          end
        end
      end
    endtask

    // Each lane in turn runs a subtract and then an add-back over most of the window while the
    // others run short passes near its end. The short passes start on every bank and meet each
    // other and the long pass there, so lane queues fill and two to four lanes contend for a bank.
    // Residual reads queued from the add-back's last beat down are released when it finishes.
    task test_collide();
      longint start;
      int base;
      int reads_before;
      int tail_end;
      write_codes();
      make_window(1500);
      load_window();
      base = rng.range(0, 20'hFFFFF);
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 2; k++) begin
          twin_start[lane][k] = rng.range(0, 20'hFFFFF);
          prepare_twin_slot(lane, TWIN_SLOT + k, twin_start[lane][k]);
        end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        tail_end = rng.range(3900, 4000);
        send_descriptor(lane, VICTIM_SLOT, make_params(base + tail_end + 1 - 4096, 6, 32));
        send_llrs(lane, VICTIM_SLOT, 0, 2, 1);
        // The flag is set and cleared around the call, since the simulator did not show the
        // feeder's own writes to it here
        feeding = 1;
        feeder_running = 1;
        fork
          begin
            feed_short_passes(lane);
            feeder_running = 0;
          end
        join_none
        wait_cycles(200);
        post_job(lane, VICTIM_SLOT, 1, 1, base);
        post_job(lane, VICTIM_SLOT, 0, 0, base);
        reads_before = reads_checked;
        open_read_pass();
        for (int k = 0; k < 8; k++)
          res_req_queue.push_back(11'((tail_end >> 1) - k));
        read_beats(0, BEATS);
        stage = "waiting for the read pass to open";
        start = cycle;
        while (read_release_pending && cycle - start < 40000)
          wait_cycles(8);
        if (read_release_pending) begin
          fail($sformatf("read pass waited %0d cycles for the add-back of lane %0d", cycle - start, lane));
          abort_requested = 1;
        end
        wait_cycles(100);
        feeding = 0;
        while (feeder_running)
          wait_cycles(8);
        wait_idle();
        close_read_pass();
        $display("lane %0d beside short passes: %0d of %0d reads fixed", lane, reads_checked - reads_before, BEATS + 8);
        check(reads_checked - reads_before >= 8, $sformatf("reads of lane %0d's last updates were not fixed", lane));
      end
      check_restored("collisions");
      unload_window();
    endtask

    // Window edges

    // Window samples that a packet of the given words covers when it starts offset samples after
    // the window base, the offset taken as a signed 20-bit distance
    function int covered_samples(int offset, int words);
      int first;
      int stop;
      offset = sign_extend(longint'(offset), 20);
      first = offset > 0 ? offset : 0;
      stop = offset + 2048 * words;
      if (stop > WINDOW)
        stop = WINDOW;
      return stop > first ? stop - first : 0;
    endfunction

    // Lane 0 runs passes whose packets touch the window's edges or miss them by one sample, by a
    // few thousand or by half the range of sample numbers, with buffers of no word, one word and
    // a whole slot. Each pass gives exactly the samples that the interface counts, and a pass
    // with none still finishes.
    task test_bounds();
      int base;
      int full;
      int reads_before;
      int past_end;
      int far_past;
      int empty_at;
      int whole_from;
      int inside_from;
      int offsets[2][7];
      int words[2][7];
      logic [31:0] done_bits;
      replica_job job;

      write_codes();
      make_window(2000);
      load_window();
      base = rng.range(0, 20'hFFFFF);
      full = slot_words;
      past_end = WINDOW + rng.range(1, WINDOW - 1);
      far_past = 2 * WINDOW + rng.range(0, WINDOW - 1);
      empty_at = rng.range(-2048, 2047);
      whole_from = -rng.range(0, 2048 * full - WINDOW);
      inside_from = rng.range(1, WINDOW - 1);

      // Edges of the window
      offsets[0] = '{-2048, -2047, 1 - 2048 * full, -2048 * full, WINDOW - 1, WINDOW, past_end};
      words[0] = '{1, 1, full, full, 1, 1, 2};

      // Far away, across the sign of the distance, an empty buffer and whole slots
      offsets[1] = '{far_past, 20'h7FFFF, 20'h80000, 20'h80001, empty_at, whole_from, inside_from};
      words[1] = '{full, full, full, full, 0, full, full};

      for (int batch = 0; batch < 2; batch++) begin
        clear_done();
        for (int k = 0; k < 7; k++) begin
          int expected;
          expected = covered_samples(offsets[batch][k], words[batch][k]);
          send_descriptor(0, k, make_params(base + offsets[batch][k], rng.range(4, 12), rng.range(16, 48)));
          send_llrs(0, k, 0, words[batch][k], 1);
          wait_queue_space(0);
          write_job(0, k, 1, 1, base, job);
          check(job != null && job.count() == expected,
                $sformatf("bounds: packet of %0d words from %0d samples after the window base gives %0d samples, expected %0d",
                          words[batch][k], offsets[batch][k], job == null ? -1 : job.count(), expected));
        end

        // An add-back of a slot that holds no replica is empty too
        if (batch == 0)
          post_job(0, 7, 0, 0, base);
        wait_idle();
        read_register(REG_DONE, done_bits);
        check(done_bits[6:0] == 7'h7F && (batch != 0 || done_bits[7]),
              $sformatf("bounds: DONE of lane 0 reads 0x%08h after batch %0d", done_bits, batch));
        unload_window();

        // The add-backs restore the window
        for (int k = 0; k < 7; k++)
          queue_job(0, k, 0, 0, base);
        flush_jobs();
        reads_before = reads_checked;
        open_read_pass();
        read_beats(0, BEATS);
        close_read_pass();
        check(reads_checked - reads_before == BEATS,
              $sformatf("bounds: %0d of %0d reads after batch %0d were fixed", reads_checked - reads_before, BEATS, batch));
        check_restored($sformatf("bounds batch %0d", batch));
      end
      unload_window();
    endtask

    // Parameter sets around a running pass

    // Lane 0 holds a short packet at the window's end in slot 2 and a long one over most of the
    // window in slot 1. Both subtracts wait for their headers, so the short pass runs first and
    // its commit reaches the lane while the long pass sets up. While the long pass runs, other
    // slots get new parameter sets and LLRs, the slot just committed gets a new set, and a
    // descriptor for the running slot waits. The add-backs must still restore exactly what the
    // subtracts took, so every pass kept the set it started with, and a descriptor offered
    // during an add-back of its slot waits for it as well.
    task test_params();
      int base;
      int first;
      int taken;
      int reads_before;
      longint header;
      logic [31:0] value;

      write_codes();
      make_window(2000);
      load_window();
      base = rng.range(0, 20'hFFFFF);

      send_descriptor(0, 2, make_params(base + WINDOW - 64, 12, 30));
      send_llrs(0, 2, 0, 1, 0);
      first = rng.range(0, 1000);
      send_descriptor(0, 1, make_params(base - first, 10, 30));
      send_llrs(0, 1, 0, 2, 0);
      post_job(0, 2, 1, 1, base);
      post_job(0, 1, 1, 1, base);
      taken = llr_taken;
      post_header_only(0, 2, 1);
      post_header_only(0, 1, 2);
      wait_llr_taken(taken + 2);
      header = llr_header_cycle;

      // Writes beside the long pass, which runs for about 4,000 cycles from here
      stage = "writing parameter sets beside a pass";
      wait (cycle >= header + 200);
      post_descriptor(0, 3, make_params(base + rng.range(0, 2047), 9, rng.range(16, 48)));
      post_llrs(0, 3, 0, 1, 1);
      post_descriptor(0, 4, make_params(base + rng.range(0, 2047), 9, 30));
      post_descriptor(0, 2, make_params(base + rng.range(0, 4000), 14, 40));
      wait_ports_drained();
      read_register(REG_BUSY, value);
      check(value[1] && !value[2], $sformatf("params: BUSY of lane 0 reads 0x%08h beside the long pass", value));
      taken = desc_taken;
      post_descriptor(0, 1, make_params(base + rng.range(0, 2047), 11, 33));
      watch_hold(0, 1, 0, taken, "descriptor for the running subtract");
      wait_ports_drained();

      // Add-backs with the committed sets, and a descriptor offered during the long one
      post_job(0, 2, 0, 0, base);
      post_job(0, 1, 0, 0, base);
      taken = desc_taken;
      post_descriptor(0, 1, make_params(base + rng.range(0, 2047), 13, 35));
      watch_hold(0, 1, 0, taken, "descriptor for the running add-back");
      wait_ports_drained();

      // Slot 3 with the set and LLRs written beside the long pass
      post_job(0, 3, 1, 1, base);
      post_job(0, 3, 0, 0, base);
      reads_before = reads_checked;
      open_read_pass();
      read_beats(0, BEATS);
      close_read_pass();
      check(reads_checked - reads_before == BEATS,
            $sformatf("params: %0d of %0d reads were fixed", reads_checked - reads_before, BEATS));
      check_restored("params");
      unload_window();
    endtask

    // Core reset of lane 0 in mid-pass

    // Residual reads drained within the given number of cycles; a run that misses ends here
    task wait_reads_drained_within(input int limit, input string where, output bit drained);
      longint start;
      start = cycle;
      stage = "waiting for residual reads";
      do begin
        drained = res_req_queue.size() == 0 && !vif.res_req_valid && read_expect.size() == 0;
        if (!drained)
          wait_cycles(1);
      end while (!drained && cycle - start < limit);
      if (!drained) begin
        fail($sformatf("%s: residual reads still waiting after %0d cycles", where, limit));
        abort_requested = 1;
      end
    endtask

    // Every lane runs a two-word subtract on the same bank sequence as lane 0, and the core reset
    // then cuts the passes, between two edges, over one edge or over six. Lane 0 has most of its
    // credits out at that moment, its last stage holds a sample, and its output may be waiting
    // for a credit. Nothing from before the reset may finish. Lane 0 then runs a subtract and its
    // add-back alone, and the read pass behind them is released exactly when two passes at one
    // update a cycle allow, which needs all six credits back and an empty pipeline.
    task test_credits();
      int base;
      int first;
      int taken;
      int last;
      int expected;
      bit drained;
      longint header;
      logic [31:0] value;
      string where;

      for (int trial = 0; trial < 3; trial++) begin
        where = $sformatf("credits trial %0d", trial);
        write_codes();
        make_window(1500);
        load_window();
        base = rng.range(0, 20'hFFFFF);

        // Headers three cycles apart start the lanes on one bank sequence
        first = rng.range(0, 1023);
        for (int lane = 0; lane < LANES; lane++) begin
          send_descriptor(lane, 1, make_params(base + first + HEADER_CYCLES * lane, 10, 30));
          send_llrs(lane, 1, 0, 2, 0);
          post_job(lane, 1, 1, 1, base);
        end
        open_read_pass();
        read_beats(rng.range(0, BEATS - 1), 800);
        taken = llr_taken;
        for (int lane = 0; lane < LANES; lane++)
          post_header_only(lane, 1, 2);
        wait_llr_taken(taken + 1);
        header = llr_header_cycle;

        // Reset in the middle of a cycle while the passes run
        stage = "waiting for the middle of the passes";
        wait (cycle >= header + HEADER_TO_START + START_TO_FIRST_UPDATE + rng.range(40, 1500));
        @(negedge vif.clk);
        #(rng.range(200, 1500) / 1000.0);
        core_reset_assert();
        if (trial == 0) begin
          #2.0;
          vif.rst_n = 1;
          release_cycle = cycle;
        end else begin
          wait_cycles(trial == 1 ? 1 : 6);
          core_reset_release();
        end
        check_ports_held(where);

        wait_cycles(10);
        read_status(value);
        check(value[STATUS_IDLE] && value[11:0] == 0 && !value[STATUS_READ_OPEN],
              $sformatf("%s: STATUS reads 0x%08h after the core reset", where, value));
        for (int lane = 0; lane < LANES; lane++) begin
          read_register(REG_DONE + 12'(4 * lane), value);
          check(value == 0, $sformatf("%s: DONE of lane %0d reads 0x%08h after the core reset", where, lane, value));
          read_register(REG_BUSY + 12'(4 * lane), value);
          check(value == 0, $sformatf("%s: BUSY of lane %0d reads 0x%08h after the core reset", where, lane, value));
        end

        // Lane 0 alone after the reset
        write_codes();
        make_window(1500);
        load_window();
        first = rng.range(0, WINDOW - 2048);
        last = first + 2047;
        send_descriptor(0, 2, make_params(base + first, 14, 32));
        send_llrs(0, 2, 0, 1, 0);
        post_job(0, 2, 1, 1, base);
        post_job(0, 2, 0, 0, base);
        open_read_pass();
        for (int k = 0; k < 4; k++)
          res_req_queue.push_back(11'((last >> 1) - k));
        taken = llr_taken;
        post_header_only(0, 2, 1);
        wait_llr_taken(taken + 1);
        header = llr_header_cycle;
        expected = chain_release_cycles(2048);
        wait_reads_drained_within(expected + 2000, where, drained);
        if (!drained)
          return;
        check(read_release_cycle - header == expected,
              $sformatf("%s: lane 0 alone after the reset: reads released %0d cycles after the header, expected %0d",
                        where, read_release_cycle - header, expected));
        wait_idle();
        close_read_pass();
        unload_window();
      end
    endtask

    // Clip flag

    localparam int FRONT_SAMPLES = 16;
    localparam int CLIP_SLOT = 0;
    localparam int TIMED_SLOT = 1;
    localparam int LONG_SLOT = 2;

    // Updates of each lane's clip slot over the window front, add-back [0] and subtract [1]
    int front_i[LANES][2][FRONT_SAMPLES];
    int front_q[LANES][2][FRONT_SAMPLES];

    function void strong_llr_words(int count, bit full_scale, output logic [31:0] words[$]);
      words.delete();
      for (int w = 0; w < count; w++) begin
        logic [31:0] word;
        for (int k = 0; k < 4; k++)
          word[8 * k +: 8] = full_scale ? 8'sd127 : 8'(rng.chance(50) ? rng.range(64, 127) : -rng.range(64, 128));
        words.push_back(word);
      end
    endfunction

    // Packet of one word whose last 16 samples fall on window samples 0 to 15, rows 0 and 1 of
    // every bank. With no carrier step, the phase alone sets the signs of I and Q.
    function replica_params_t front_params(int base, int phase, int amplitude);
      replica_params_t params;
      params.start = (base - 2048 + FRONT_SAMPLES) & 20'hFFFFF;
      params.freq = 0;
      params.phase = phase;
      params.amplitude = amplitude;
      params.weight = 32;
      return params;
    endfunction

    // Clip slot whose current and new buffers hold one replica, so that its add-back and its
    // subtract give opposite updates on the front. The commit comes from a pass far from the window.
    task prepare_clip_slot(int lane, int base, int phase, int amplitude, bit full_scale);
      logic [31:0] words[$];
      int first;
      int values_i[$];
      int values_q[$];
      strong_llr_words(1, full_scale, words);
      send_descriptor(lane, CLIP_SLOT, front_params(base, phase, amplitude));
      post_llr_words(lane, CLIP_SLOT, 0, words, 1);
      wait_ports_drained();
      post_job(lane, CLIP_SLOT, 1, 1, base + 20'h40000);
      post_llr_words(lane, CLIP_SLOT, 0, words, 1);
      wait_ports_drained();
      for (int subtract = 0; subtract < 2; subtract++) begin
        model.preview_pass(lane, CLIP_SLOT, subtract, base, 1, first, values_i, values_q);
        check(first == 0 && values_i.size() == FRONT_SAMPLES,
              $sformatf("clip slot of lane %0d covers %0d samples from %0d", lane, values_i.size(), first));
        for (int k = 0; k < FRONT_SAMPLES; k++) begin
          front_i[lane][subtract][k] = k < values_i.size() ? values_i[k] : 0;
          front_q[lane][subtract][k] = k < values_q.size() ? values_q[k] : 0;
        end
      end
    endtask

    // Lane 0 runs at full scale with the carrier at phase 0, so some of its I updates stop at
    // the lane's clamp and its Q updates are 0. The others get one phase in each quadrant.
    task prepare_clip_slots(int base);
      prepare_clip_slot(0, base, 0, 255, 1);
      for (int lane = 1; lane < LANES; lane++)
        prepare_clip_slot(lane, base, 128 * (2 * lane - 1) + rng.range(-40, 40), rng.range(160, 255), 0);
      wait_idle();
    endtask

    // Window values that the update leaves in range, takes exactly to the range's end, or takes
    // over it by over + 1
    function int safe_value(int update);
      return rng.range(update < 0 ? -32768 - update : -32768, update > 0 ? 32767 - update : 32767);
    endfunction

    function int exact_value(int update);
      if (update > 0)
        return 32767 - update;
      if (update < 0)
        return -32768 - update;
      return rng.chance(50) ? 32767 : -32768;
    endfunction

    function int clipping_value(int update, int over);
      return update > 0 ? 32767 - update + 1 + over : -32768 - update - 1 - over;
    endfunction

    task read_sticky(output logic [31:0] value);
      read_register(REG_STICKY, value);
    endtask

    task read_front(string what);
      int reads_before;
      reads_before = reads_checked;
      open_read_pass();
      read_beats(0, FRONT_SAMPLES / 2);
      close_read_pass();
      check(reads_checked - reads_before == FRONT_SAMPLES / 2, $sformatf("%s: front reads were not all fixed", what));
    endtask

    // Load the front with an early last, which sets STICKY.seg_error, run one job of the lane's
    // clip slot over it, and read the front back
    task front_job(int lane, bit subtract, int base, string what, output logic [31:0] after);
      logic [31:0] loaded;
      load_window(FRONT_SAMPLES / 2 - 1);
      read_sticky(loaded);
      post_job(lane, CLIP_SLOT, subtract, 0, base);
      wait_idle();
      read_sticky(after);
      read_front(what);
    endtask

    // A lane, job and sample of the bank whose given component gets an update of the given sign
    function bit find_update(int bank, bit on_q, bit negative, int start_lane, output int lane, output bit subtract,
                             output int sample, output int update);
      for (int l = 0; l < LANES; l++)
        for (int row = 0; row < 2; row++)
          for (int s = 0; s < 2; s++) begin
            lane = (start_lane + l) % LANES;
            sample = bank + 8 * ((row + bank) % 2);
            subtract = s;
            update = on_q ? front_q[lane][s][sample] : front_i[lane][s][sample];
            if (negative ? update < 0 : update > 0)
              return 1;
          end
      return 0;
    endfunction

    // Names for messages, chosen by if, since a ?: between string literals pads the shorter one
    function string kind_name(bit on_q, bit negative);
      string name;
      name = on_q ? "Q" : "I";
      if (negative)
        return {name, "-"};
      return {name, "+"};
    endfunction

    function string job_name(bit subtract);
      if (subtract)
        return "subtract";
      return "add-back";
    endfunction

    function string access_name(bit clear);
      if (clear)
        return "clear";
      return "read";
    endfunction

    task test_clip();
      int base;
      int lane;
      int sample;
      int update;
      int clamped;
      bit subtract;
      logic [31:0] value;
      string what;

      expect_order_hazards = 1;
      gap_percent = 0;
      seg_out_ready_percent = 100;
      res_rsp_ready_percent = 100;
      write_codes();
      base = rng.range(0, 20'hFFFFF);
      prepare_clip_slots(base);
      read_sticky(value);
      check(value[3:0] == 0, $sformatf("clip: STICKY reads 0x%08h before any window", value));
      clamped = 0;
      for (int k = 0; k < FRONT_SAMPLES; k++)
        clamped += front_i[0][0][k] == 32767;
      check(clamped > 0, "clip: no update of lane 0 reached the lane's clamp");

      // Sums of exactly +32,767 and -32,768 on both components of every sample, from both jobs
      // of every lane, do not clip, and neither do the reads of them
      for (lane = 0; lane < LANES; lane++)
        for (int job = 0; job < 2; job++) begin
          for (int k = 0; k < FRONT_SAMPLES; k++) begin
            loaded_i[k] = exact_value(front_i[lane][job][k]);
            loaded_q[k] = exact_value(front_q[lane][job][k]);
          end
          what = $sformatf("clip: lane %0d %s to the range's ends", lane, job_name(job));
          front_job(lane, job, base, what, value);
          check(!value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h", what, value));
          for (int k = 0; k < FRONT_SAMPLES; k++)
            check((model.window_i[k] == 32767 || model.window_i[k] == -32768)
                  && (model.window_q[k] == 32767 || model.window_q[k] == -32768),
                  $sformatf("%s: sample %0d did not end at the range's end", what, k));
          read_sticky(value);
          check(!value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h after the residual reads", what, value));
        end

      // One clipping component at a time, on I and Q, up and down, in every bank
      for (int bank = 0; bank < 8; bank++)
        for (int kind = 0; kind < 4; kind++) begin
          bit on_q;
          bit negative;
          on_q = kind % 2;
          negative = kind / 2;
          what = $sformatf("clip: %s in bank %0d", kind_name(on_q, negative), bank);
          if (!find_update(bank, on_q, negative, bank + kind, lane, subtract, sample, update)) begin
            fail($sformatf("%s: no lane has an update of that sign", what));
            continue;
          end
          for (int k = 0; k < FRONT_SAMPLES; k++) begin
            loaded_i[k] = safe_value(front_i[lane][subtract][k]);
            loaded_q[k] = safe_value(front_q[lane][subtract][k]);
          end
          if (on_q)
            loaded_q[sample] = clipping_value(update, bank % 2 ? rng.range(0, (update < 0 ? -update : update) - 1) : 0);
          else
            loaded_i[sample] = clipping_value(update, bank % 2 ? rng.range(0, (update < 0 ? -update : update) - 1) : 0);
          what = $sformatf("%s (lane %0d %s, sample %0d)", what, lane, job_name(subtract), sample);
          front_job(lane, subtract, base, what, value);
          check(value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h", what, value));

          // Writes of 1 clear their bits only, once with the other bits and once alone
          if (bank == 0 && kind == 0) begin
            apb_write_checked(REG_STICKY, 32'h0);
            read_sticky(value);
            check(value[3:0] == 4'hA, $sformatf("%s: STICKY reads 0x%08h after a write of 0", what, value));
            apb_write_checked(REG_STICKY, 32'h7);
            read_sticky(value);
            check(value[3:0] == 4'h8, $sformatf("%s: STICKY reads 0x%08h after a write of 0x7", what, value));
            apb_write_checked(REG_STICKY, 32'hFFFF_FFF7);
            read_sticky(value);
            check(value[3:0] == 4'h8, $sformatf("%s: STICKY reads 0x%08h after a write of 0xFFFFFFF7", what, value));
          end
          apb_write_checked(REG_STICKY, kind == 3 ? 32'hFFFF_FFFF : 32'h8);
          read_sticky(value);
          check(!value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h after its clear", what, value));
        end

      // Full-scale stream writes, residual reads and an unload, just after every bank took a
      // large update. A bank that added its last operand to a stream value would leave the range.
      for (int job = 0; job < 2; job++) begin
        lane = job;
        for (int k = 0; k < FRONT_SAMPLES; k++) begin
          loaded_i[k] = 0;
          loaded_q[k] = 0;
        end
        what = $sformatf("clip: full-scale streams after lane %0d's %s", lane, job_name(job));
        front_job(lane, job, base, what, value);
        check(!value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h after the updates", what, value));
        apb_write_checked(REG_STICKY, 32'hF);
        for (int i = 0; i < WINDOW; i++) begin
          int last_i;
          int last_q;
          last_i = front_i[lane][job][8 + i % 8];
          last_q = front_q[lane][job][8 + i % 8];
          loaded_i[i] = last_i > 0 || (last_i == 0 && i % 2 == 0) ? 32767 : -32768;
          loaded_q[i] = last_q > 0 || (last_q == 0 && i % 2 == 0) ? 32767 : -32768;
        end
        load_window();
        read_sticky(value);
        check(value[3:0] == 0, $sformatf("%s: STICKY reads 0x%08h after the load", what, value));
        open_read_pass();
        read_beats(0, BEATS);
        close_read_pass();
        read_sticky(value);
        check(value[3:0] == 0, $sformatf("%s: STICKY reads 0x%08h after the residual reads", what, value));
        unload_window();
        read_sticky(value);
        check(value[3:0] == 0, $sformatf("%s: STICKY reads 0x%08h after the unload", what, value));
      end
    endtask

    // Set against clear, the stopped clocks and the resets

    // A subtract of one word from the given lane's timed slot that waits for its header and
    // covers the window front, where only the update of sample clip_at clips. The latencies
    // without contention then give the cycle n that holds its result in the sum register, where
    // the header's cycle ends at the edge that sets llr_header_cycle. An odd
    // sample can get no update where its chips cancel, so clip_at moves to the next that has one.
    // With every_sample set, every nonzero update of the pass clips.
    task timed_clip_setup(int lane, int base, inout int clip_at, input bit on_q, input bit every_sample = 0);
      logic [31:0] words[$];
      logic [31:0] value;
      int first;
      int values_i[$];
      int values_q[$];
      int update;
      send_descriptor(lane, TIMED_SLOT, front_params(base, 128 * (2 * rng.range(0, 3) + 1), rng.range(160, 255)));
      strong_llr_words(1, 0, words);
      post_llr_words(lane, TIMED_SLOT, 0, words, 0);
      wait_ports_drained();
      model.preview_pass(lane, TIMED_SLOT, 1, base, 1, first, values_i, values_q);
      for (int k = 0; k < FRONT_SAMPLES; k++) begin
        loaded_i[k] = k < values_i.size() ? safe_value(values_i[k]) : 0;
        loaded_q[k] = k < values_q.size() ? safe_value(values_q[k]) : 0;
        if (every_sample && k < values_i.size()) begin
          loaded_i[k] = values_i[k] == 0 ? 0 : clipping_value(values_i[k], 0);
          loaded_q[k] = values_q[k] == 0 ? 0 : clipping_value(values_q[k], 0);
        end
      end
      for (int k = 0; k < 8 && (on_q ? values_q[clip_at] : values_i[clip_at]) == 0; k++)
        clip_at = 8 + (clip_at + 1) % 8;
      update = on_q ? values_q[clip_at] : values_i[clip_at];
      check(update != 0, "timed clip: no sample from 8 to 15 has an update");
      if (on_q)
        loaded_q[clip_at] = clipping_value(update, 0);
      else
        loaded_i[clip_at] = clipping_value(update, 0);
      load_window(FRONT_SAMPLES / 2 - 1);
      post_job(lane, TIMED_SLOT, 1, 1, base);
      if (!every_sample) begin
        apb_write_checked(REG_STICKY, 32'h8);
        read_sticky(value);
        check(!value[STICKY_CLIP], $sformatf("timed clip: STICKY reads 0x%08h before the pass", value));
      end
    endtask

    function realtime header_cycle_time(longint count);
      return llr_header_time + real'(count) * period_ns;
    endfunction

    // A read, or a clear, swept across the cycles n and n+1 of one clipping update. Outside
    // those cycles the outcome is fixed. A read that ends before n sees 0 and one that starts
    // after n+1 sees 1, and a clear that ends before n leaves the bit set while one that starts
    // after n+1 clears it.
    task set_against_access(bit clear, int trials, int base, real duration);
      logic [31:0] value;
      apb_result_t result;
      int clip_at;
      int taken;
      int fixed_before;
      int fixed_after;
      bit expected;
      bit seen;
      realtime n_start;
      realtime n_end;
      realtime offset;
      string outcomes;
      string what;
      fixed_before = 0;
      fixed_after = 0;
      for (int trial = 0; trial < trials; trial++) begin
        clip_at = 8 + trial % 8;
        timed_clip_setup(trial % LANES, base, clip_at, trial % 3 == 1);
        taken = llr_taken;
        post_header_only(trial % LANES, TIMED_SLOT, 1);
        wait_llr_taken(taken + 1);
        n_start = header_cycle_time(HEADER_TO_START - 1 + START_TO_FIRST_UPDATE + clip_at + UPDATE_TO_WRITE - 1);
        n_end = n_start + 2.0 * period_ns;
        offset = -duration - 8.0 * period_ns + (duration + 16.0 * period_ns) * trial / (trials - 1);
        #(n_start + offset - $realtime);
        apb_access_timed(clear, REG_STICKY, 32'h8, result);
        check(!result.slverr && !result.aborted, "timed clip: STICKY access gave slverr");
        wait_idle();
        read_sticky(value);
        seen = clear ? value[STICKY_CLIP] : result.rdata[STICKY_CLIP];
        what = $sformatf("%s from %0.1f to %0.1f ns against cycles n and n+1 from %0.1f to %0.1f ns",
                         access_name(clear), result.started, result.ended, n_start, n_end);
        if (result.ended < n_start || result.started >= n_end) begin
          expected = (result.ended < n_start) == clear;
          check(seen == expected, $sformatf("timed clip: %s: bit 3 is %0d, expected %0d", what, seen, expected));
          if (result.ended < n_start)
            fixed_before++;
          else
            fixed_after++;
        end
        if (!clear)
          check(value[STICKY_CLIP], $sformatf("timed clip: %s: STICKY reads 0x%08h after the pass", what, value));
        outcomes = {outcomes, $sformatf(" %0.1f:%0d", result.started - n_start, seen)};
      end
      $display("STICKY %ss across a clipping update (ns from cycle n to the access, bit 3):%s",
               access_name(clear), outcomes);
      check(fixed_before > 0 && fixed_after > 0,
            $sformatf("timed clip: %0d %s trials fell before cycle n and %0d after n+1", fixed_before,
                      access_name(clear), fixed_after));
    endtask

    // A long subtract that clips on every component that it touches. clip_at is one of its
    // updates with I and Q both nonzero.
    task long_clip_setup(int lane, int base, int first_sample, output int clip_at);
      logic [31:0] words[$];
      int first;
      int values_i[$];
      int values_q[$];
      replica_params_t params;
      params = make_params(base + first_sample, rng.range(160, 255), 32);
      send_descriptor(lane, LONG_SLOT, params);
      strong_llr_words(1, 0, words);
      post_llr_words(lane, LONG_SLOT, 0, words, 0);
      wait_ports_drained();
      model.preview_pass(lane, LONG_SLOT, 1, base, 1, first, values_i, values_q);
      make_window(2000);
      foreach (values_i[k]) begin
        loaded_i[first + k] = values_i[k] == 0 ? 0 : clipping_value(values_i[k], 0);
        loaded_q[first + k] = values_q[k] == 0 ? 0 : clipping_value(values_q[k], 0);
      end
      clip_at = rng.range(100, 300);
      while (clip_at < values_i.size() - 1 && (values_i[clip_at] == 0 || values_q[clip_at] == 0))
        clip_at++;
      check(values_i[clip_at] != 0 && values_q[clip_at] != 0, "long clip: no update with I and Q both nonzero");
    endtask

    // Every STICKY bit set: a load with an early last, a refused job, a dropped descriptor and
    // a clip from the front
    task set_every_sticky(int base);
      logic [31:0] value;
      replica_job job;
      check(front_i[3][0][6] != 0, "all bits: lane 3 has no update on sample 6");
      for (int k = 0; k < FRONT_SAMPLES; k++) begin
        loaded_i[k] = k == 6 ? clipping_value(front_i[3][0][k], 0) : 0;
        loaded_q[k] = 0;
      end
      front_job(3, 0, base, "all bits", value);
      write_job(1, desc_entries, 1, 1, base, job);
      desc_queue.push_back(pack_descriptor(2, desc_entries, make_params(base, 9, 30)));
      wait_ports_drained();
      read_sticky(value);
      check(value[3:0] == 4'hF, $sformatf("STICKY reads 0x%08h with every bit set", value));
    endtask

    task test_sticky();
      int base;
      int first;
      int taken;
      int clip_at;
      int once;
      int none;
      bit slverr;
      bit aborted;
      real duration;
      longint moment;
      logic [31:0] value;
      logic [31:0] rdata;
      apb_result_t result;
      string what;

      expect_order_hazards = 1;
      gap_percent = 0;
      seg_out_ready_percent = 100;
      res_rsp_ready_percent = 100;
      write_codes();
      base = rng.range(0, 20'hFFFFF);
      prepare_clip_slots(base);
      apb_access_timed(0, REG_STICKY, '0, result);
      duration = result.ended - result.started;

      set_against_access(0, 12, base, duration);
      set_against_access(1, 12, base, duration);

      // Clip in every bank, then clear once every lane and bank clock has stopped. Lane gates
      // close 16 cycles after their last work and bank gates once their pipeline has drained.
      for (int job = 0; job < 2; job++) begin
        what = $sformatf("stopped clocks, lane %0d %s", 2 + job, job_name(job));
        for (int k = 0; k < FRONT_SAMPLES; k++) begin
          int update_i;
          int update_q;
          update_i = front_i[2 + job][job][k];
          update_q = front_q[2 + job][job][k];
          loaded_i[k] = update_i == 0 ? 0 : clipping_value(update_i, 0);
          loaded_q[k] = update_q == 0 ? 0 : clipping_value(update_q, 0);
        end
        front_job(2 + job, job, base, what, value);
        check(value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h after the clipping pass", what, value));
        wait_cycles(200);
        read_sticky(value);
        check(value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h with the clocks stopped", what, value));
        apb_write_checked(REG_STICKY, 32'h8);
        read_sticky(value);
        check(!value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h after the clear", what, value));
        wait_cycles(300);
        read_sticky(value);
        check(!value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h 300 cycles after the clear", what, value));

        // Stream writes, updates and reads in every bank restart the clocks and clip nothing
        for (int k = 0; k < FRONT_SAMPLES; k++) begin
          loaded_i[k] = 0;
          loaded_q[k] = 0;
        end
        front_job(job, job, base, what, value);
        check(!value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h after traffic on every bank", what, value));
        read_sticky(value);
        check(!value[STICKY_CLIP], $sformatf("%s: STICKY reads 0x%08h after the front reads", what, value));
      end

      // APB reset alone in mid-traffic leaves every bit, also for the first access after it
      make_window(2000);
      load_window();
      set_every_sticky(base);
      send_descriptor(1, LONG_SLOT, make_params(base + rng.range(0, 2047), 10, 30));
      send_llrs(1, LONG_SLOT, 0, 1, 1);
      post_job(1, LONG_SLOT, 1, 1, base);
      wait_cycles(200);
      apb_reset_during(0, REG_STATUS, '0, 7.0, rdata, slverr, aborted);
      read_sticky(value);
      check(value[3:0] == 4'hF, $sformatf("STICKY reads 0x%08h in the first access after an APB reset", value));
      wait_idle();

      // A clip while the APB domain is in reset still sets the bit
      check(front_i[1][1][12] != 0, "APB reset: lane 1 has no update on sample 12");
      for (int k = 0; k < FRONT_SAMPLES; k++) begin
        loaded_i[k] = k == 12 ? clipping_value(front_i[1][1][k], 0) : 0;
        loaded_q[k] = 0;
      end
      load_window(FRONT_SAMPLES / 2 - 1);
      apb_write_checked(REG_STICKY, 32'hF);
      read_sticky(value);
      check(value[3:0] == 0, $sformatf("STICKY reads 0x%08h before a clip under APB reset", value));
      post_job(1, CLIP_SLOT, 1, 0, base);
      vif.apb_rst_n = 0;
      #(40.0 * apb_period_ns);
      vif.apb_rst_n = 1;
      read_sticky(value);
      check(value[3:0] == 4'h8, $sformatf("STICKY reads 0x%08h after a clip during an APB reset", value));
      wait_idle();

      // APB reset swept across a clear of the clip bit, which clears once or not at all, and only bit 3
      once = 0;
      none = 0;
      for (int step = 0; step < 8; step++) begin
        check(front_i[2][0][2 * step] != 0, $sformatf("APB reset: lane 2 has no update on sample %0d", 2 * step));
        for (int k = 0; k < FRONT_SAMPLES; k++) begin
          loaded_i[k] = k == 2 * step ? clipping_value(front_i[2][0][k], 0) : 0;
          loaded_q[k] = 0;
        end
        front_job(2, 0, base, "APB reset across a clear", value);
        check(value[3:0] == 4'hA, $sformatf("STICKY reads 0x%08h before the clear", value));
        apb_reset_during(1, REG_STICKY, 32'h8, (duration + 40.0) * step / 8.0 + rng.range(0, 999) / 1000.0,
                         rdata, slverr, aborted);
        read_sticky(value);
        check(value[3:0] == 4'hA || value[3:0] == 4'h2,
              $sformatf("STICKY reads 0x%08h after a clear of bit 3 met an APB reset", value));
        if (value[STICKY_CLIP])
          none++;
        else
          once++;
      end
      $display("APB reset across a STICKY clear: %0d clears took effect, %0d did not", once, none);

      // Core reset in mid-traffic clears every bit. Four resets land while the clipping update of
      // sample 12 (bank 4) of a front pass is at E3, E4, E5 or E6, and one anywhere in a long pass
      // that clips throughout beside other lanes. They are pulses between two edges, over one edge
      // or over six, and the first access after each reads 0 when it is served.
      for (int trial = 0; trial < 5; trial++) begin
        what = $sformatf("core reset trial %0d", trial);
        if (trial < 4) begin
          set_every_sticky(base);
          clip_at = 12;
          timed_clip_setup(trial, base, clip_at, 0, 1);
          check(clip_at == 12, $sformatf("%s: sample 12 has no update", what));
          taken = llr_taken;
          post_header_only(trial, TIMED_SLOT, 1);
          wait_llr_taken(taken + 1);
          moment = llr_header_cycle - 1 + HEADER_TO_START + START_TO_FIRST_UPDATE + clip_at + UPDATE_TO_READ + trial;
        end else begin
          first = rng.range(16, 1024);
          long_clip_setup(0, base, first, clip_at);
          load_window();
          set_every_sticky(base);
          post_job(0, LONG_SLOT, 1, 1, base);
          for (int lane = 1; lane < LANES; lane++) begin
            send_descriptor(lane, LONG_SLOT, make_params(base + 2048 + rng.range(0, 1024), 10, 30));
            send_llrs(lane, LONG_SLOT, 0, 1, 0);
            post_job(lane, LONG_SLOT, 1, 1, base);
          end
          taken = llr_taken;
          for (int lane = 0; lane < LANES; lane++)
            post_header_only(lane, LONG_SLOT, 1);
          wait_llr_taken(taken + 1);
          moment = llr_header_cycle + HEADER_TO_START + START_TO_FIRST_UPDATE + rng.range(100, 1500);
        end
        stage = "waiting for a clipping update";
        wait (cycle >= moment);
        @(negedge vif.clk);
        #(rng.range(200, 1500) / 1000.0);
        core_reset_assert();
        if (trial % 3 == 0) begin
          #2.0;
          vif.rst_n = 1;
          release_cycle = cycle;
          apb_access_timed(0, REG_STICKY, '0, result);
        end else
          fork
            begin
              wait_cycles(trial % 3 == 1 ? 1 : 6);
              core_reset_release();
            end
            begin
              @(posedge vif.rst_n);
              apb_access_timed(0, REG_STICKY, '0, result);
            end
          join
        check(result.slverr || result.rdata[3:0] == 0,
              $sformatf("%s: first STICKY read after the release gives 0x%08h", what, result.rdata));
        wait_cycles(10);
        read_sticky(value);
        check(value[3:0] == 0, $sformatf("%s: STICKY reads 0x%08h after the core reset", what, value));
        wait_cycles(300);
        read_sticky(value);
        check(value[3:0] == 0, $sformatf("%s: STICKY reads 0x%08h 300 cycles after the core reset", what, value));

        // Nothing from before the reset sets the bit once the banks run again
        write_codes();
        prepare_clip_slots(base);
        for (int k = 0; k < FRONT_SAMPLES; k++) begin
          loaded_i[k] = 0;
          loaded_q[k] = 0;
        end
        front_job(trial % LANES, 1, base, what, value);
        check(value[3:0] == 4'h2, $sformatf("%s: STICKY reads 0x%08h after a front load and pass", what, value));
      end
    endtask

    // CONTROL writes of load 1 across the end of a load

    localparam int LOADEND_TAKE_LIMIT = 100;
    localparam int LOADEND_QUIET_CYCLES = 40;

    int loadend_writes = 0;
    int loadend_during = 0;
    int loadend_after = 0;
    int loadend_stuck = 0;
    real loadend_closest_during = 1.0e9;
    real loadend_closest_after = -1.0e9;

    task offer_two_beats();
      seg_in_queue.push_back({1'b0, rng.word32(), rng.word32()});
      seg_in_queue.push_back({1'b1, rng.word32(), rng.word32()});
    endtask

    // Waits at most limit core cycles for the beat with seg_in_last
    task wait_load_done(input int limit, output bit done);
      longint deadline;
      deadline = cycle + limit;
      stage = "waiting for the last beat of a load";
      wait (load_done || cycle >= deadline);
      done = load_done;
    endtask

    // A load engine that takes no beat gets load 0 and then load 1, which must take the two
    // beats still offered. Beyond that only a core reset would help, so the sweep stops.
    task loadend_recover(input string where, output bit broken);
      bit done;
      write_control(0, 0, 0);
      write_control(1, 0, 0);
      wait_load_done(LOADEND_TAKE_LIMIT, done);
      broken = !done;
      if (broken)
        fail($sformatf("%s: the offered beats were still not taken after CONTROL was written 0 and then 1", where));
    endtask

    // A load of three beats and a last one, offered delay ns after the request of a CONTROL
    // write of load 1 rises on the APB side. The write ends up either inside the load, which it
    // leaves alone, or after it, where it enables a new load from beat 0. Either way two beats
    // follow, which must land in samples 0 to 3.
    task loadend_point(input real delay, output bit broken);
      apb_result_t result;
      logic [31:0] control;
      logic [31:0] status;
      realtime start;
      realtime request;
      realtime last_taken;
      real lead;
      string where;
      bit done;
      int ready_cycles;
      int reads_before;

      broken = 0;
      load_done = 0;
      write_control(1, 0, 0);
      for (int beat = 0; beat < 3; beat++)
        seg_in_queue.push_back({1'b0, rng.word32(), rng.word32()});
      stage = "loading the first beats";
      wait (load_beat == 3);

      // Queued just after a falling edge, the write takes the next one as its setup phase
      @(negedge vif.apb_clk);
      start = $realtime;
      fork
        begin
          #(4.0 * apb_period_ns + 0.1);
          apb_access_timed(1, REG_CONTROL, 32'h1, result);
        end
        begin
          #(6.5 * apb_period_ns + delay);
          seg_in_queue.push_back({1'b1, rng.word32(), rng.word32()});
          stage = "waiting for the last beat of a load";
          wait (load_done);
          last_taken = $realtime;
        end
      join
      request = result.started + 1.5 * apb_period_ns;
      lead = (last_taken - request) / period_ns;
      loadend_writes++;
      where = $sformatf("CONTROL write of load 1 with its request at %0.2f ns, last beat taken at %0.2f ns (%0.2f core cycles later)",
                        request, last_taken, lead);
      check(!result.slverr && !result.aborted, $sformatf("%s: slverr %0d, aborted %0d", where, result.slverr, result.aborted));

      read_register(REG_CONTROL, control);
      read_status(status);
      check(control[31:1] == 0, $sformatf("%s: CONTROL reads 0x%08h", where, control));
      check(status[STATUS_LOAD] == control[0],
            $sformatf("%s: CONTROL reads 0x%08h and STATUS 0x%08h", where, control, status));

      load_done = 0;
      offer_two_beats();
      if (control[0]) begin
        loadend_after++;
        if (lead > loadend_closest_after)
          loadend_closest_after = lead;
        check(result.ended >= last_taken,
              $sformatf("%s: the write completed at %0.2f ns, before the last beat, yet enabled a new load",
                        where, result.ended));
        wait_load_done(LOADEND_TAKE_LIMIT, done);
        if (!done) begin
          loadend_stuck++;
          fail($sformatf("%s: CONTROL.load and STATUS bit 16 read 1, yet no beat was taken in %0d core cycles",
                         where, LOADEND_TAKE_LIMIT));
          loadend_recover(where, broken);
          if (broken)
            return;
        end
      end else begin
        loadend_during++;
        if (lead < loadend_closest_during)
          loadend_closest_during = lead;
        check(request <= last_taken,
              $sformatf("%s: the request rose after the last beat, yet CONTROL.load reads 0", where));
        ready_cycles = 0;
        for (int k = 0; k < LOADEND_QUIET_CYCLES; k++) begin
          @(posedge vif.clk);
          ready_cycles += int'(vif.seg_in_ready === 1'b1);
        end
        check(ready_cycles == 0 && !load_done && !load_active,
              $sformatf("%s: CONTROL.load reads 0, yet seg_in_ready was high in %0d of %0d cycles and %0d beats were taken",
                        where, ready_cycles, LOADEND_QUIET_CYCLES, load_done ? 2 : load_beat));
        write_control(1, 0, 0);
        wait_load_done(LOADEND_TAKE_LIMIT, done);
        if (!done) begin
          fail($sformatf("%s: a fresh load 1 did not take a beat in %0d core cycles", where, LOADEND_TAKE_LIMIT));
          loadend_recover(where, broken);
          if (broken)
            return;
        end
      end

      // The load of two beats clears load and leaves them in samples 0 to 3
      read_register(REG_CONTROL, control);
      read_status(status);
      check(control == 0 && !status[STATUS_LOAD],
            $sformatf("%s: after the load that followed, CONTROL reads 0x%08h and STATUS 0x%08h", where, control, status));
      reads_before = reads_checked;
      open_read_pass();
      read_beats(0, 2);
      close_read_pass();
      check(reads_checked == reads_before + 2,
            $sformatf("%s: %0d of the 2 residual beats after the load were compared", where, reads_checked - reads_before));
    endtask

    // The last beat sweeps in steps of an eighth of a core period from 8 core cycles before the
    // write's request to 12 after it. The register block decodes the write 3 to 4 cycles after
    // the request, so the sweep runs from writes well after the end of the load to writes well
    // inside it.
    task test_loadend();
      real delay;
      real last;
      real step;
      bit broken;
      logic [31:0] value;

      step = period_ns / 8.0;
      delay = -8.0 * period_ns;
      last = 12.0 * period_ns;
      broken = 0;
      while (delay <= last && !broken) begin
        loadend_point(delay, broken);
        delay += step;
      end
      $display("loadend: %0d CONTROL writes at %0.3f ns, %0d inside the load (last beat at least %0.2f cycles after the request), %0d after it (last beat at most %0.2f cycles after the request), %0d of those with the load engine stuck",
               loadend_writes, period_ns, loadend_during, loadend_closest_during, loadend_after, loadend_closest_after,
               loadend_stuck);
      check(loadend_during > 0 && loadend_after > 0,
            $sformatf("the sweep gave %0d writes inside the load and %0d after it, so it missed the end of the load",
                      loadend_during, loadend_after));

      // Every short load has set seg_error
      apb_write_checked(REG_STICKY, 32'h2);
      read_register(REG_STICKY, value);
      check(!value[STICKY_SEG_ERROR], "STICKY.seg_error did not clear after the short loads");
    endtask

    task run();
      string names[$];
      logic [31:0] value;
      fork
        drive_ports();
        monitor_core();
        monitor_apb();
        apb_master();
        watchdog();
        watch_abort();
      join_none

      // Both resets fall shortly after time zero, so they act before the first clock edge
      #0.5;
      vif.rst_n = 0;
      vif.apb_rst_n = 0;
      start_bench();

      // Several tests may share a run, separated by commas, each after a reset of both domains
      split_test_names(test_name, names);
      foreach (names[n]) begin
        if (n > 0) begin
          core_reset_assert();
          reset_both();
        end
        case (names[n])
          "smoke": test_smoke();
          "windows": test_windows();
          "order": test_order();
          "tail": test_tail();
          "rate": test_rate();
          "gate": test_gate();
          "resets": test_resets();
          "inflight": test_inflight();
          "saturate": test_saturate();
          "backpressure": test_backpressure();
          "workload": test_workload();
          "idle": test_idle();
          "collide": test_collide();
          "bounds": test_bounds();
          "params": test_params();
          "credits": test_credits();
          "clip": test_clip();
          "sticky": test_sticky();
          "cuts": test_cuts();
          "loadend": test_loadend();
          default: fail($sformatf("unknown test %s", names[n]));
        endcase

        // Every test ends on a STICKY read against the bench's expectation
        read_register(REG_STICKY, value);
        $display("%s: STICKY reads 0x%01h at the end, %0d reads compared", names[n], value[3:0], sticky_reads);
      end
      finish_bench();
    endtask

    function void split_test_names(string list, output string names[$]);
      int from;
      names.delete();
      from = 0;
      for (int k = 0; k <= list.len(); k++)
        if (k == list.len() || list.getc(k) == ",") begin
          names.push_back(list.substr(from, k - 1));
          from = k + 1;
        end
    endfunction
  endclass

endpackage
