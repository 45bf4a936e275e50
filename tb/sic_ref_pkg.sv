// Reference model of the canceller: window, slots, jobs and replica samples
`timescale 1ns/1ps

package sic_ref_pkg;

  localparam int WINDOW = 4096;
  localparam int LANES = 4;
  localparam int CODE_CHIPS = 256;
  localparam int MAX_SLOTS = 32;
  localparam int MAX_WORDS = 32;
  localparam int MAX_SYMBOLS = 4 * MAX_WORDS;

  typedef enum int {
    BUFFER_EMPTY,
    BUFFER_FILLING,
    BUFFER_COMPLETE,
    BUFFER_IN_USE
  } buffer_state_t;

  typedef struct {
    int start;
    int freq;
    int phase;
    int amplitude;
    int weight;
  } replica_params_t;

  // Arithmetic

  function automatic int sign_extend(longint value, int width);
    longint field;
    field = value & ((64'sd1 <<< width) - 1);
    if (field >= (64'sd1 <<< (width - 1)))
      field = field - (64'sd1 <<< width);
    return int'(field);
  endfunction

  function automatic int floor_div(longint numerator, longint denominator);
    longint quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return int'(quotient);
  endfunction

  function automatic int clamp_output(int value);
    if (value > 32767)
      return 32767;
    if (value < -32767)
      return -32767;
    return value;
  endfunction

  function automatic int saturate_sample(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // Signed distance a - b of two 20-bit sample numbers
  function automatic int sample_distance(int a, int b);
    return sign_extend(longint'(a) - longint'(b), 20);
  endfunction

  function automatic int round_half_up(real value);
    return int'($floor(value + 0.5));
  endfunction

  // Tables, computed from the formulas

  function automatic int tanh_level(int magnitude);
    return round_half_up(127.0 * $tanh(real'(magnitude) / 32.0));
  endfunction

  function automatic int soft_symbol(int llr, int weight);
    int magnitude;
    int level;
    magnitude = (llr < 0) ? -llr : llr;
    if (magnitude > 127)
      magnitude = 127;
    level = floor_div(tanh_level(magnitude) * weight, 32);
    if (level > 127)
      level = 127;
    return (llr < 0) ? -level : level;
  endfunction

  function automatic int carrier_cos(int index);
    return round_half_up(511.0 * $cos(2.0 * 3.14159265358979323846 * real'(index) / 256.0));
  endfunction

  function automatic int carrier_sin(int index);
    return round_half_up(511.0 * $sin(2.0 * 3.14159265358979323846 * real'(index) / 256.0));
  endfunction

  function automatic replica_params_t unpack_params(logic [63:0] descriptor);
    replica_params_t params;
    params.start = int'(descriptor[56:37]);
    params.freq = sign_extend(longint'(descriptor[36:25]), 12);
    params.phase = int'(descriptor[24:15]);
    params.amplitude = int'(descriptor[14:7]);
    params.weight = int'(descriptor[6:1]);
    return params;
  endfunction

  function automatic logic [63:0] pack_descriptor(int lane, int slot, replica_params_t params);
    logic [63:0] descriptor;
    descriptor = '0;
    descriptor[63:62] = 2'(lane);
    descriptor[61:57] = 5'(slot);
    descriptor[56:37] = 20'(params.start);
    descriptor[36:25] = 12'(params.freq);
    descriptor[24:15] = 10'(params.phase);
    descriptor[14:7] = 8'(params.amplitude);
    descriptor[6:1] = 6'(params.weight);
    return descriptor;
  endfunction

  function automatic logic [31:0] pack_job(int lane, int slot, bit subtract, bit last_window, int base);
    logic [31:0] word;
    word = '0;
    word[1:0] = 2'(lane);
    word[6:2] = 5'(slot);
    word[7] = subtract;
    word[8] = last_window;
    word[28:9] = 20'(base);
    return word;
  endfunction

  function automatic logic [31:0] pack_llr_header(int lane, int slot, int first, bit complete);
    logic [31:0] word;
    word = '0;
    word[31:30] = 2'(lane);
    word[29:25] = 5'(slot);
    word[24:20] = 5'(first);
    word[19] = complete;
    return word;
  endfunction

  function automatic logic [31:0] pack_sample(int i_value, int q_value);
    return {16'(i_value), 16'(q_value)};
  endfunction

  // Stimulus random source, the same in every simulator

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Uniform in low to high, both included
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return int'(longint'(low) + longint'(next() % span));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [31:0] word32();
      return 32'(next() >> 16);
    endfunction
  endclass

  // One job as the model sees it

  class replica_job;
    int id;
    int lane;
    int slot;
    bit subtract;
    bit last_window;
    int base;
    bit computed;
    bit retired;
    bit marked;
    int first_index;
    int update_i[$];
    int update_q[$];

    // Clip result, known once the job is retired
    bit clipped = 0;
    bit clip_unsure = 0;
    realtime computed_at = 0.0;
    realtime retired_at = 0.0;

    function int count();
      return update_i.size();
    endfunction
  endclass

  class sic_model;
    int desc_entries;
    int slot_words;
    int errors;
    int saturations;
    int order_hazards;

    int cos_table[256];
    int sin_table[256];

    // Window
    int window_i[WINDOW];
    int window_q[WINDOW];
    bit window_defined[WINDOW];
    int pending_count[WINDOW];
    int pending_rise_i[WINDOW];
    int pending_fall_i[WINDOW];
    int pending_rise_q[WINDOW];
    int pending_fall_q[WINDOW];

    // Samples where lanes could meet in an order that decides a clip
    int pending_by_lane[LANES][WINDOW];
    bit contested[WINDOW];

    // Lanes and slots
    bit code_chip[LANES][CODE_CHIPS];
    replica_params_t new_params[LANES][MAX_SLOTS];
    replica_params_t current_params[LANES][MAX_SLOTS];
    int symbols[LANES][MAX_SLOTS][2][MAX_SYMBOLS];
    bit word_defined[LANES][MAX_SLOTS][2][MAX_WORDS];
    int length_words[LANES][MAX_SLOTS][2];
    bit buffer_valid[LANES][MAX_SLOTS][2];
    int new_buffer[LANES][MAX_SLOTS];
    buffer_state_t new_state[LANES][MAX_SLOTS];

    // Jobs not yet known to be finished, in the order written
    replica_job jobs[$];
    int next_job_id;
    longint updates_computed;

    // Retired jobs with their clip result, for the bench to collect
    replica_job retired_jobs[$];

    // LLR transfer in progress
    bit in_transfer;
    int transfer_lane;
    int transfer_slot;
    int transfer_first;
    int transfer_words;
    bit transfer_complete;

    function new(int entries);
      desc_entries = entries;
      slot_words = 256 / entries;
      for (int t = 0; t < 256; t++) begin
        cos_table[t] = carrier_cos(t);
        sin_table[t] = carrier_sin(t);
      end
      for (int i = 0; i < WINDOW; i++) begin
        window_i[i] = 0;
        window_q[i] = 0;
        window_defined[i] = 0;
      end
      for (int lane = 0; lane < LANES; lane++)
        for (int slot = 0; slot < MAX_SLOTS; slot++)
          for (int b = 0; b < 2; b++)
            for (int w = 0; w < MAX_WORDS; w++)
              word_defined[lane][slot][b][w] = 0;
      core_reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20)
        $display("[%0t] ERROR model: %s", $time, message);
    endfunction

    // Core reset keeps bank and symbol contents but leaves them undefined
    function void core_reset();
      replica_params_t zero;
      zero = '{default: 0};
      jobs.delete();
      retired_jobs.delete();
      in_transfer = 0;
      for (int i = 0; i < WINDOW; i++) begin
        window_defined[i] = 0;
        contested[i] = 0;
        for (int lane = 0; lane < LANES; lane++)
          pending_by_lane[lane][i] = 0;
        pending_count[i] = 0;
        pending_rise_i[i] = 0;
        pending_fall_i[i] = 0;
        pending_rise_q[i] = 0;
        pending_fall_q[i] = 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int chip = 0; chip < CODE_CHIPS; chip++)
          code_chip[lane][chip] = 0;
        for (int slot = 0; slot < MAX_SLOTS; slot++) begin
          new_params[lane][slot] = zero;
          current_params[lane][slot] = zero;
          new_buffer[lane][slot] = 0;
          new_state[lane][slot] = BUFFER_EMPTY;
          for (int b = 0; b < 2; b++) begin
            buffer_valid[lane][slot][b] = 0;
            length_words[lane][slot][b] = 0;
            for (int w = 0; w < MAX_WORDS; w++)
              word_defined[lane][slot][b][w] = 0;
          end
        end
      end
    endfunction

    // Window access

    function void load_sample(int index, logic [31:0] word);
      window_i[index] = sign_extend(longint'(word[31:16]), 16);
      window_q[index] = sign_extend(longint'(word[15:0]), 16);
      window_defined[index] = 1;
    endfunction

    function logic [31:0] sample_word(int index);
      return pack_sample(window_i[index], window_q[index]);
    endfunction

    // A read of this sample has a value fixed by the order rules
    function bit sample_fixed(int index);
      if (!window_defined[index] || pending_count[index] != 0)
        return 0;
      foreach (jobs[j])
        if (!jobs[j].computed && waiting_job_may_touch(jobs[j], index))
          return 0;
      return 1;
    endfunction

    function bit packet_covers(int base, replica_params_t params, int symbol_count, int index);
      int delta;
      delta = sample_distance(base, params.start);
      return index + delta >= 0 && index + delta < 512 * symbol_count;
    endfunction

    // A job still waiting may use the new buffer at its longest or the current one
    function bit waiting_job_may_touch(replica_job job, int index);
      int current;
      current = 1 - new_buffer[job.lane][job.slot];
      if (packet_covers(job.base, new_params[job.lane][job.slot], 4 * slot_words, index))
        return 1;
      return buffer_valid[job.lane][job.slot][current]
             && packet_covers(job.base, current_params[job.lane][job.slot],
                              4 * length_words[job.lane][job.slot][current], index);
    endfunction

    function void write_code(int lane, int word_index, logic [31:0] data);
      for (int b = 0; b < 32; b++)
        code_chip[lane][32 * word_index + b] = data[b];
    endfunction

    // Descriptor port

    // Returns 1 when the descriptor is dropped for its slot number
    function bit take_descriptor(logic [63:0] descriptor);
      int lane;
      int slot;
      lane = int'(descriptor[63:62]);
      slot = int'(descriptor[61:57]);
      if (slot >= desc_entries)
        return 1;
      foreach (jobs[j])
        if (jobs[j].lane == lane && jobs[j].slot == slot && !jobs[j].computed)
          fail($sformatf("descriptor for lane %0d slot %0d taken while a job waits for it", lane, slot));
      if (new_state[lane][slot] == BUFFER_IN_USE)
        fail($sformatf("descriptor for lane %0d slot %0d taken while its new buffer is in use", lane, slot));
      retire_slot(lane, slot);
      new_params[lane][slot] = unpack_params(descriptor);
      new_state[lane][slot] = BUFFER_EMPTY;
      return 0;
    endfunction

    // LLR port

    function void llr_word(logic [31:0] word, bit last);
      if (!in_transfer) begin
        transfer_lane = int'(word[31:30]);
        transfer_slot = int'(word[29:25]);
        transfer_first = int'(word[24:20]);
        transfer_complete = word[19];
        transfer_words = 0;
        if (transfer_slot >= desc_entries)
          fail($sformatf("stimulus sent an LLR header for slot %0d", transfer_slot));
        else begin
          if (new_state[transfer_lane][transfer_slot] inside {BUFFER_COMPLETE, BUFFER_IN_USE})
            fail($sformatf("LLR header for lane %0d slot %0d taken while its new buffer is %s",
                           transfer_lane, transfer_slot, new_state[transfer_lane][transfer_slot].name()));
          new_state[transfer_lane][transfer_slot] = BUFFER_FILLING;
        end
        in_transfer = 1;
      end else begin
        if (transfer_slot < desc_entries)
          write_llr_word(transfer_lane, transfer_slot, transfer_first + transfer_words, word);
        transfer_words++;
      end
      if (last) begin
        in_transfer = 0;
        if (transfer_complete && transfer_slot < desc_entries) begin
          int length;
          int buffer;
          length = transfer_first + transfer_words;
          if (length > slot_words)
            length = slot_words;
          buffer = new_buffer[transfer_lane][transfer_slot];
          length_words[transfer_lane][transfer_slot][buffer] = length;
          new_state[transfer_lane][transfer_slot] = BUFFER_COMPLETE;
          advance();
        end
      end
    endfunction

    function void write_llr_word(int lane, int slot, int word_number, logic [31:0] data);
      int buffer;
      int weight;
      if (word_number >= slot_words)
        return;
      buffer = new_buffer[lane][slot];
      weight = new_params[lane][slot].weight;
      for (int k = 0; k < 4; k++)
        symbols[lane][slot][buffer][4 * word_number + k] =
          soft_symbol(sign_extend(longint'(data[8 * k +: 8]), 8), weight);
      word_defined[lane][slot][buffer][word_number] = 1;
    endfunction

    // Jobs

    // Returns null for a slot out of range, which the register file refuses
    function replica_job add_job(logic [31:0] word);
      replica_job job;
      if (int'(word[6:2]) >= desc_entries)
        return null;
      job = new();
      job.id = next_job_id++;
      job.lane = int'(word[1:0]);
      job.slot = int'(word[6:2]);
      job.subtract = word[7];
      job.last_window = word[7] && word[8];
      job.base = int'(word[28:9]);
      jobs.push_back(job);
      advance();
      return job;
    endfunction

    // Compute every job whose inputs are now settled; per slot in the order written
    function void advance();
      bit progress;
      do begin
        progress = 0;
        foreach (jobs[j]) begin
          replica_job job;
          bit blocked;
          job = jobs[j];
          if (job.computed)
            continue;
          blocked = 0;
          for (int k = 0; k < j; k++)
            if (jobs[k].lane == job.lane && jobs[k].slot == job.slot && !jobs[k].computed)
              blocked = 1;
          if (blocked)
            continue;
          if (job.subtract && !(new_state[job.lane][job.slot] inside {BUFFER_COMPLETE, BUFFER_IN_USE}))
            continue;
          compute_pass(job);
          progress = 1;
        end
      end while (progress);
    endfunction

    function int chip_value(int lane, int slot, int buffer, int symbol_count, int chip);
      int value;
      if (chip < 0 || chip >= 256 * symbol_count)
        return 0;
      value = symbols[lane][slot][buffer][chip >> 8];
      return code_chip[lane][chip & 255] ? -value : value;
    endfunction

    // Updates of a pass over a buffer of symbol_count symbols, in window order
    function void pass_updates(int lane, int slot, int buffer, int symbol_count, replica_params_t params,
                               bit subtract, int base, output int first, ref int update_i[$], ref int update_q[$]);
      int delta;
      int packet_samples;
      int high;
      update_i.delete();
      update_q.delete();
      delta = sample_distance(base, params.start);
      packet_samples = 512 * symbol_count;
      first = (delta < 0) ? -delta : 0;
      high = packet_samples - 1 - delta;
      if (high > WINDOW - 1)
        high = WINDOW - 1;
      for (int i = first; i <= high; i++) begin
        int n;
        int c;
        int y;
        int t;
        int q;
        int value_i;
        int value_q;
        n = i + delta;
        c = n >> 1;
        if ((n & 1) == 0)
          y = 64 * chip_value(lane, slot, buffer, symbol_count, c);
        else
          y = 41 * (chip_value(lane, slot, buffer, symbol_count, c) + chip_value(lane, slot, buffer, symbol_count, c + 1))
            - 9 * (chip_value(lane, slot, buffer, symbol_count, c - 1) + chip_value(lane, slot, buffer, symbol_count, c + 2));
        t = ((params.phase * 64 + params.freq * n) & 16'hFFFF) >> 8;
        q = floor_div(longint'(y) * params.amplitude, 64);
        value_i = clamp_output(floor_div(longint'(q) * cos_table[t], 512));
        value_q = clamp_output(floor_div(longint'(q) * sin_table[t], 512));
        if (subtract) begin
          value_i = -value_i;
          value_q = -value_q;
        end
        update_i.push_back(value_i);
        update_q.push_back(value_q);
      end
    endfunction

    // What a pass written now would add, without changing any state. A subtract reads the new
    // buffer at the given length in words, since its completing transfer may still be due.
    function void preview_pass(int lane, int slot, bit subtract, int base, int words, output int first,
                               ref int update_i[$], ref int update_q[$]);
      int buffer;
      int symbol_count;
      if (subtract) begin
        buffer = new_buffer[lane][slot];
        symbol_count = 4 * words;
        pass_updates(lane, slot, buffer, symbol_count, new_params[lane][slot], 1, base, first, update_i, update_q);
      end else begin
        buffer = 1 - new_buffer[lane][slot];
        symbol_count = buffer_valid[lane][slot][buffer] ? 4 * length_words[lane][slot][buffer] : 0;
        pass_updates(lane, slot, buffer, symbol_count, current_params[lane][slot], 0, base, first, update_i, update_q);
      end
    endfunction

    function void compute_pass(replica_job job);
      replica_params_t params;
      int buffer;
      int symbol_count;
      bit use_buffer;
      int lane;
      int slot;
      lane = job.lane;
      slot = job.slot;
      if (job.subtract) begin
        buffer = new_buffer[lane][slot];
        params = new_params[lane][slot];
        use_buffer = 1;
        new_state[lane][slot] = BUFFER_IN_USE;
      end else begin
        buffer = 1 - new_buffer[lane][slot];
        params = current_params[lane][slot];
        use_buffer = buffer_valid[lane][slot][buffer];
      end
      symbol_count = use_buffer ? 4 * length_words[lane][slot][buffer] : 0;
      for (int w = 0; w < symbol_count / 4; w++)
        if (!word_defined[lane][slot][buffer][w])
          fail($sformatf("stimulus left word %0d of lane %0d slot %0d undefined before a pass", w, lane, slot));
      pass_updates(lane, slot, buffer, symbol_count, params, job.subtract, job.base, job.first_index,
                   job.update_i, job.update_q);
      for (int k = 0; k < job.count(); k++) begin
        int i;
        i = job.first_index + k;
        pending_count[i]++;
        pending_by_lane[lane][i]++;
        track_pending(i, job.update_i[k], job.update_q[k], 1);
        if (lanes_pending(i) > 1 && sample_at_risk(i))
          contested[i] = 1;
      end
      updates_computed += job.count();
      job.computed = 1;
      job.computed_at = $realtime;

      // Commit on the last window's subtract
      if (job.subtract && job.last_window) begin
        buffer_valid[lane][slot][buffer] = 1;
        current_params[lane][slot] = new_params[lane][slot];
        new_buffer[lane][slot] = 1 - buffer;
        new_state[lane][slot] = BUFFER_EMPTY;
      end
    endfunction

    function int lanes_pending(int index);
      int count;
      count = 0;
      for (int lane = 0; lane < LANES; lane++)
        if (pending_by_lane[lane][index] != 0)
          count++;
      return count;
    endfunction

    // Some order of the pending updates of this sample would leave the range, or the sample is unknown
    function bit sample_at_risk(int index);
      if (pending_count[index] == 0)
        return 0;
      if (!window_defined[index])
        return 1;
      return window_i[index] + pending_rise_i[index] > 32767 || window_i[index] + pending_fall_i[index] < -32768
             || window_q[index] + pending_rise_q[index] > 32767 || window_q[index] + pending_fall_q[index] < -32768;
    endfunction

    // An update computed but not yet retired may still set STICKY.clip
    function bit clip_may_rise();
      for (int i = 0; i < WINDOW; i++)
        if (sample_at_risk(i))
          return 1;
      return 0;
    endfunction

    // Sums of pending updates, to see whether any order could saturate
    function void track_pending(int index, int update_i, int update_q, int direction);
      if (update_i > 0)
        pending_rise_i[index] += direction * update_i;
      else
        pending_fall_i[index] += direction * update_i;
      if (update_q > 0)
        pending_rise_q[index] += direction * update_q;
      else
        pending_fall_q[index] += direction * update_q;
      if (direction > 0 && window_defined[index]
          && (window_i[index] + pending_rise_i[index] > 32767 || window_i[index] + pending_fall_i[index] < -32768
              || window_q[index] + pending_rise_q[index] > 32767 || window_q[index] + pending_fall_q[index] < -32768))
        order_hazards++;
    endfunction

    // Apply a finished job to the window
    function void retire(replica_job job);
      if (job.retired)
        return;
      if (!job.computed) begin
        fail($sformatf("job %0d (lane %0d slot %0d) finished before its inputs were complete", job.id, job.lane, job.slot));
        return;
      end
      for (int k = 0; k < job.count(); k++) begin
        int index;
        int sum_i;
        int sum_q;
        index = job.first_index + k;
        sum_i = window_i[index] + job.update_i[k];
        sum_q = window_q[index] + job.update_q[k];

        // A sum of exactly +32,767 or -32,768 is in range and does not clip
        if (saturate_sample(sum_i) != sum_i || saturate_sample(sum_q) != sum_q) begin
          saturations++;
          job.clipped = 1;
        end
        if (!window_defined[index] || contested[index])
          job.clip_unsure = 1;
        window_i[index] = saturate_sample(sum_i);
        window_q[index] = saturate_sample(sum_q);
        pending_count[index]--;
        pending_by_lane[job.lane][index]--;
        track_pending(index, job.update_i[k], job.update_q[k], -1);
        if (pending_count[index] == 0)
          contested[index] = 0;
      end
      job.retired = 1;
      job.retired_at = $realtime;
      retired_jobs.push_back(job);
      foreach (jobs[j])
        if (jobs[j] == job) begin
          jobs.delete(j);
          break;
        end
    endfunction

    // Jobs of a slot are finished up to and including this one
    function void retire_through(replica_job job);
      replica_job earlier[$];
      foreach (jobs[j]) begin
        if (jobs[j].lane == job.lane && jobs[j].slot == job.slot)
          earlier.push_back(jobs[j]);
        if (jobs[j] == job)
          break;
      end
      foreach (earlier[k])
        retire(earlier[k]);
    endfunction

    function void retire_slot(int lane, int slot);
      replica_job finished[$];
      foreach (jobs[j])
        if (jobs[j].lane == lane && jobs[j].slot == slot)
          finished.push_back(jobs[j]);
      foreach (finished[k])
        retire(finished[k]);
    endfunction

    function void retire_all();
      replica_job finished[$];
      finished = jobs;
      foreach (finished[k])
        retire(finished[k]);
    endfunction

    // Read pass opened: mark every add-back still pending
    function void mark_add_backs();
      foreach (jobs[j])
        jobs[j].marked = !jobs[j].subtract;
    endfunction

    function void retire_marked();
      replica_job marked[$];
      foreach (jobs[j])
        if (jobs[j].marked)
          marked.push_back(jobs[j]);
      foreach (marked[k])
        if (!marked[k].retired)
          retire_through(marked[k]);
    endfunction

    function int queued(int lane);
      int count;
      count = 0;
      foreach (jobs[j])
        if (jobs[j].lane == lane)
          count++;
      return count;
    endfunction
  endclass

endpackage
