// Pass control: job setup, sample sequence and symbol prefetch
//
// A job latches the slot's parameter set and buffer length, works out which
// window samples the packet covers and the carrier phase at the first of them,
// and then issues one token per cycle whenever the datapath advances. Three
// priming tokens go ahead of the first sample so that the chip generator holds
// all four chips around it. We keep two symbol words in registers, the one
// holding the leading chip and the next, and fetch the following word as soon
// as the leading chip crosses into the second, about 2,000 cycles before use.
module sic_lane_pass_control
  import sic_pkg::*;
#(
  localparam int LEN_BITS = $clog2(SLOT_WORDS + 1)
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                job_valid,
  input  logic [4:0]          job_slot,
  input  logic                job_buf,
  input  logic                job_sub,
  input  logic                job_use,
  input  logic [19:0]         job_window,

  output logic [4:0]          param_slot,
  output logic                param_sub,
  output logic                param_buf,
  input  logic [49:0]         param_set,
  input  logic [LEN_BITS-1:0] param_length,

  output logic [1:0]          read_valid,
  output logic [7:0]          read_addr,
  input  logic [1:0]          read_ready,
  input  logic [1:0][31:0]    read_data,

  input  logic                step,

  output logic                token_valid,
  output logic                token_update,
  output logic                token_shift,
  output logic                token_inside,
  output logic [7:0]          token_symbol,
  output logic [7:0]          token_chip,
  output logic                token_odd,
  output logic [11:0]         token_index,
  output logic                token_last,
  output logic [7:0]          token_phase,

  output logic                pass_sub,
  output logic [7:0]          pass_amplitude,
  output logic                empty_done
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    OFFSET,
    BOUNDS,
    COUNT,
    PREP,
    RUN
  } state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_REQUEST,
    FETCH_CAPTURE
  } fetch_t;

  state_t state;
  fetch_t fetch_state;

  // Job and parameters
  logic [4:0]          slot;
  logic                buffer;
  logic                use_buffer;
  logic [19:0]         window;
  logic [19:0]         start;
  logic [11:0]         freq;
  logic [9:0]          phase;
  logic [LEN_BITS-1:0] length;

  // Range
  logic [19:0] offset;
  logic [20:0] lead;
  logic [21:0] span;
  logic [12:0] low_bound;
  logic [12:0] high_bound;
  logic [12:0] first_index;
  logic [12:0] end_index;
  logic [15:0] start_sample;
  logic [15:0] first_sample;
  logic [13:0] count;
  logic        empty;

  // Sweep
  logic [16:0] chip;
  logic [12:0] remaining;
  logic [11:0] index;
  logic        odd;
  logic        first;
  logic [1:0]  primes;
  logic [2:0]  phase_steps;
  logic [15:0] accumulator;
  logic [15:0] multiplicand;
  logic [15:0] multiplier;
  logic [15:0] freq_step;

  // Symbol words
  logic [5:0]  word_base;
  logic [31:0] low_word;
  logic [31:0] high_word;
  logic        low_valid;
  logic        high_valid;
  logic        fetch_high;
  logic [7:0]  fetch_addr;
  logic [7:0]  slot_base;
  logic [5:0]  fetch_word;
  logic [31:0] fetched;

  logic        active;
  logic [5:0]  chip_word;
  logic        chip_inside;
  logic        chip_ahead;
  logic        word_ready;
  logic [31:0] chip_data;
  logic [7:0]  symbol;
  logic        advance;
  logic        prime_issue;
  logic        sample_issue;
  logic        issue;

  assign param_slot = slot;
  assign param_sub = pass_sub;
  assign param_buf = buffer;

  // Range of window samples covered by the packet
  assign lead = 21'd0 - {offset[19], offset};
  assign span = 22'({length, 11'd0}) - {{2{offset[19]}}, offset};

  always_comb begin
    if (!offset[19]) begin
      low_bound = 13'd0;
    end else if (lead > 21'd4096) begin
      low_bound = 13'd4096;
    end else begin
      low_bound = lead[12:0];
    end

    if (span[21] || span == 22'd0) begin
      high_bound = 13'd0;
    end else if (span > 22'd4096) begin
      high_bound = 13'd4096;
    end else begin
      high_bound = span[12:0];
    end
  end

  // an offset past 65,535 always gives an empty pass, so 16 bits are enough
  assign start_sample = offset[19] ? 16'd0 : offset[15:0];
  assign count = {1'b0, end_index} - {1'b0, first_index};
  assign empty = !use_buffer || count[13] || count == 14'd0;
  assign freq_step = {{4{freq[11]}}, freq};

  // Leading chip and its symbol word
  assign active = state == PREP || state == RUN;
  assign chip_word = chip[15:10];
  assign chip_inside = !chip[16] && 7'(chip_word) < 7'(length);
  assign chip_ahead = chip_word != word_base;
  assign word_ready = !chip_inside || (chip_ahead ? high_valid : low_valid);
  assign chip_data = chip_ahead ? high_word : low_word;
  assign symbol = chip_data[8*chip[9:8] +: 8];
  assign advance = active && chip_inside && chip_ahead && high_valid;

  assign prime_issue = state == PREP && primes != 2'd0 && step && word_ready;
  assign sample_issue = state == RUN && step && word_ready;
  assign issue = prime_issue || sample_issue;

  // Job setup and sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      empty_done <= 1'b0;
    end else begin
      empty_done <= 1'b0;
      case (state)
        IDLE: begin
          if (job_valid) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= OFFSET;
        end
        OFFSET: begin
          state <= BOUNDS;
        end
        BOUNDS: begin
          state <= COUNT;
        end
        COUNT: begin
          if (empty) begin
            empty_done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= PREP;
          end
        end
        PREP: begin
          if (phase_steps == 3'd4 && primes == 2'd0) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (sample_issue && remaining == 13'd1) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (job_valid) begin
          slot <= job_slot;
          buffer <= job_buf;
          pass_sub <= job_sub;
          use_buffer <= job_use;
          window <= job_window;
        end
      end
      LOAD: begin
        start <= param_set[49:30];
        freq <= param_set[29:18];
        phase <= param_set[17:8];
        pass_amplitude <= param_set[7:0];
        length <= param_length;
      end
      OFFSET: begin
        offset <= window - start;
      end
      BOUNDS: begin
        first_index <= low_bound;
        end_index <= high_bound;
        first_sample <= start_sample;
        chip <= {2'b00, start_sample[15:1]} - 17'd1;
      end
      COUNT: begin
        remaining <= count[12:0];
        index <= first_index[11:0];
        odd <= first_sample[0];
        first <= 1'b1;
        primes <= 2'd3;
        phase_steps <= 3'd0;
        accumulator <= {phase, 6'd0};
        multiplicand <= freq_step;
        multiplier <= first_sample;
        word_base <= chip[16] ? 6'd0 : chip_word;
      end
      PREP: begin
        // carrier phase at the first sample, four bits of the sample number a cycle
        if (phase_steps != 3'd4) begin
          accumulator <= accumulator + 16'(multiplicand * multiplier[3:0]);
          multiplicand <= multiplicand << 4;
          multiplier <= multiplier >> 4;
          phase_steps <= phase_steps + 3'd1;
        end
        if (prime_issue) begin
          chip <= chip + 17'd1;
          primes <= primes - 2'd1;
        end
      end
      RUN: begin
        if (sample_issue) begin
          if (odd) begin
            chip <= chip + 17'd1;
          end
          odd <= !odd;
          first <= 1'b0;
          index <= index + 12'd1;
          remaining <= remaining - 13'd1;
          accumulator <= accumulator + freq_step;
        end
      end
      default: ;
    endcase

    if (advance) begin
      word_base <= word_base + 6'd1;
    end
  end

  // Token register, held while the datapath stalls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_update <= 1'b0;
      token_shift <= 1'b0;
      token_last <= 1'b0;
    end else if (step) begin
      token_valid <= issue;
      if (issue) begin
        token_update <= sample_issue;
        token_shift <= prime_issue || first || !odd;
        token_last <= sample_issue && remaining == 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      token_inside <= chip_inside;
      token_symbol <= symbol;
      token_chip <= chip[7:0];
      token_odd <= odd;
      token_index <= index;
      token_phase <= accumulator[15:8];
    end
  end

  // Symbol word fetch
  assign slot_base = 8'(slot * SLOT_WORDS);
  assign fetch_word = low_valid ? word_base + 6'd1 : word_base;
  assign fetched = read_data[buffer];

  for (genvar b = 0; b < 2; b++) begin : g_read
    assign read_valid[b] = active && fetch_state == FETCH_REQUEST && buffer == 1'(b);
  end

  assign read_addr = fetch_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state <= FETCH_IDLE;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else if (state == LOAD) begin
      fetch_state <= FETCH_IDLE;
      low_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      if (advance) begin
        low_valid <= 1'b1;
        high_valid <= 1'b0;
      end

      case (fetch_state)
        FETCH_IDLE: begin
          if (active && !low_valid && 7'(word_base) < 7'(length)) begin
            fetch_state <= FETCH_REQUEST;
          end else if (active && !high_valid && 7'(word_base) + 7'd1 < 7'(length)) begin
            fetch_state <= FETCH_REQUEST;
          end
        end
        FETCH_REQUEST: begin
          if (!active) begin
            fetch_state <= FETCH_IDLE;
          end else if (read_ready[buffer]) begin
            fetch_state <= FETCH_CAPTURE;
          end
        end
        FETCH_CAPTURE: begin
          fetch_state <= FETCH_IDLE;
          if (fetch_high) begin
            high_valid <= 1'b1;
          end else begin
            low_valid <= 1'b1;
          end
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_IDLE) begin
      fetch_high <= low_valid;
      fetch_addr <= slot_base + 8'(fetch_word);
    end

    if (advance) begin
      low_word <= high_word;
    end

    if (fetch_state == FETCH_CAPTURE) begin
      if (fetch_high) begin
        high_word <= fetched;
      end else begin
        low_word <= fetched;
      end
    end
  end

  // The top starts a job only after the previous pass has ended
  assert property (@(posedge clk) disable iff (!rst_n) job_valid |-> state == IDLE);

  // The leading chip never runs past the two words held
  assert property (@(posedge clk) disable iff (!rst_n)
    active && chip_inside |-> chip_word == word_base || chip_word == word_base + 6'd1);

endmodule
