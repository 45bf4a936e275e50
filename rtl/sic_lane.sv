// Lane partition: soft symbol store and replica sample generator
//
// The lane keeps up to DESC_ENTRIES packets, each with new and current
// parameter sets and two symbol buffers, one in each SRAM. LLR words are mapped
// to soft symbols and written as they arrive. A job sweeps the packet's samples
// in the window through the chip generator, shaper and rotator, one a cycle,
// and every sample leaves through the output register against a credit. Every
// input is registered at the edge, and the whole sample pipeline holds while
// the output waits for a credit.
module sic_lane
  import sic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic        desc_wvalid,
  input  logic [4:0]  desc_wslot,
  input  logic [55:0] desc_wparams,

  input  logic        llr_wvalid,
  input  logic        llr_wlen,
  input  logic [4:0]  llr_wslot,
  input  logic        llr_wbuf,
  input  logic [4:0]  llr_wword,
  input  logic [31:0] llr_wdata,

  input  logic        job_valid,
  input  logic [4:0]  job_slot,
  input  logic        job_buf,
  input  logic        job_sub,
  input  logic        job_use,
  input  logic [19:0] job_window,
  output logic        pass_end,
  output logic        pass_empty,

  input  logic        commit_valid,
  input  logic [4:0]  commit_slot,

  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_data,

  output logic        upd_valid,
  output logic [11:0] upd_index,
  output logic [15:0] upd_i,
  output logic [15:0] upd_q,
  output logic        upd_last,
  input  logic        upd_credit
);

  localparam int LEN_BITS = $clog2(SLOT_WORDS + 1);

  // Chains are stitched in the layout
  assign scan_out = 2'b00;

  // Edge registers
  logic        desc_valid_r;
  logic [4:0]  desc_slot_r;
  logic [55:0] desc_params_r;
  logic        llr_valid_r;
  logic        llr_len_r;
  logic [4:0]  llr_slot_r;
  logic        llr_buf_r;
  logic [4:0]  llr_word_r;
  logic [31:0] llr_data_r;
  logic        job_valid_r;
  logic [4:0]  job_slot_r;
  logic        job_buf_r;
  logic        job_sub_r;
  logic        job_use_r;
  logic [19:0] job_window_r;
  logic        commit_valid_r;
  logic [4:0]  commit_slot_r;
  logic        cfg_valid_r;
  logic [2:0]  cfg_addr_r;
  logic [31:0] cfg_data_r;
  logic        credit_r;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid_r <= 1'b0;
      llr_valid_r <= 1'b0;
      llr_len_r <= 1'b0;
      job_valid_r <= 1'b0;
      commit_valid_r <= 1'b0;
      cfg_valid_r <= 1'b0;
      credit_r <= 1'b0;
    end else begin
      desc_valid_r <= desc_wvalid;
      llr_valid_r <= llr_wvalid;
      llr_len_r <= llr_wlen;
      job_valid_r <= job_valid;
      commit_valid_r <= commit_valid;
      cfg_valid_r <= cfg_valid;
      credit_r <= upd_credit;
    end
  end

  always_ff @(posedge clk) begin
    desc_slot_r <= desc_wslot;
    desc_params_r <= desc_wparams;
    llr_slot_r <= llr_wslot;
    llr_buf_r <= llr_wbuf;
    llr_word_r <= llr_wword;
    llr_data_r <= llr_wdata;
    job_slot_r <= job_slot;
    job_buf_r <= job_buf;
    job_sub_r <= job_sub;
    job_use_r <= job_use;
    job_window_r <= job_window;
    commit_slot_r <= commit_slot;
    cfg_addr_r <= cfg_addr;
    cfg_data_r <= cfg_data;
  end

  // Buffer length from a completing transfer, limited to the slot's share
  logic [5:0]          length_words;
  logic [LEN_BITS-1:0] length_value;

  assign length_words = 6'(llr_word_r) + 6'(llr_valid_r);
  assign length_value = length_words > 6'(SLOT_WORDS) ? LEN_BITS'(SLOT_WORDS) : LEN_BITS'(length_words);

  // Parameter table
  logic [4:0]          weight_slot;
  logic [5:0]          weight;
  logic [4:0]          param_slot;
  logic                param_sub;
  logic                param_buf;
  logic [49:0]         param_set;
  logic [LEN_BITS-1:0] param_length;

  sic_lane_params u_params (
    .clk(clk),
    .rst_n(rst_n),
    .desc_valid(desc_valid_r),
    .desc_slot(desc_slot_r),
    .desc_params(desc_params_r),
    .commit_valid(commit_valid_r),
    .commit_slot(commit_slot_r),
    .length_valid(llr_len_r),
    .length_slot(llr_slot_r),
    .length_buf(llr_buf_r),
    .length_value(length_value),
    .weight_slot(weight_slot),
    .weight(weight),
    .read_slot(param_slot),
    .read_sub(param_sub),
    .read_buf(param_buf),
    .read_params(param_set),
    .read_length(param_length)
  );

  // Soft symbol mapping
  logic        write_valid;
  logic        write_buf;
  logic [7:0]  write_addr;
  logic [31:0] write_data;

  sic_lane_mapper u_mapper (
    .clk(clk),
    .rst_n(rst_n),
    .llr_valid(llr_valid_r),
    .llr_slot(llr_slot_r),
    .llr_buf(llr_buf_r),
    .llr_word(llr_word_r),
    .llr_data(llr_data_r),
    .weight_slot(weight_slot),
    .weight(weight),
    .write_valid(write_valid),
    .write_buf(write_buf),
    .write_addr(write_addr),
    .write_data(write_data)
  );

  // Symbol store
  logic [1:0]       read_valid;
  logic [7:0]       read_addr;
  logic [1:0]       read_ready;
  logic [1:0][31:0] read_data;

  sic_lane_symbol_bank u_sym0 (
    .clk(clk),
    .write_valid(write_valid && !write_buf),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_valid(read_valid[0]),
    .read_addr(read_addr),
    .read_ready(read_ready[0]),
    .read_data(read_data[0])
  );

  sic_lane_symbol_bank u_sym1 (
    .clk(clk),
    .write_valid(write_valid && write_buf),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_valid(read_valid[1]),
    .read_addr(read_addr),
    .read_ready(read_ready[1]),
    .read_data(read_data[1])
  );

  // Pass control
  logic        step;
  logic        token_valid;
  logic        token_update;
  logic        token_shift;
  logic        token_inside;
  logic [7:0]  token_symbol;
  logic [7:0]  token_chip;
  logic        token_odd;
  logic [11:0] token_index;
  logic        token_last;
  logic [7:0]  token_phase;
  logic        pass_sub;
  logic [7:0]  pass_amplitude;
  logic        empty_done;

  sic_lane_pass_control u_control (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid_r),
    .job_slot(job_slot_r),
    .job_buf(job_buf_r),
    .job_sub(job_sub_r),
    .job_use(job_use_r),
    .job_window(job_window_r),
    .param_slot(param_slot),
    .param_sub(param_sub),
    .param_buf(param_buf),
    .param_set(param_set),
    .param_length(param_length),
    .read_valid(read_valid),
    .read_addr(read_addr),
    .read_ready(read_ready),
    .read_data(read_data),
    .step(step),
    .token_valid(token_valid),
    .token_update(token_update),
    .token_shift(token_shift),
    .token_inside(token_inside),
    .token_symbol(token_symbol),
    .token_chip(token_chip),
    .token_odd(token_odd),
    .token_index(token_index),
    .token_last(token_last),
    .token_phase(token_phase),
    .pass_sub(pass_sub),
    .pass_amplitude(pass_amplitude),
    .empty_done(empty_done)
  );

  // Chips
  logic           chips_valid;
  logic [3:0][7:0] chips;
  logic           chips_odd;
  logic [11:0]    chips_index;
  logic           chips_last;
  logic [7:0]     chips_phase;

  sic_lane_chip_gen u_chips (
    .clk(clk),
    .rst_n(rst_n),
    .step(step),
    .cfg_valid(cfg_valid_r),
    .cfg_addr(cfg_addr_r),
    .cfg_data(cfg_data_r),
    .token_valid(token_valid),
    .token_update(token_update),
    .token_shift(token_shift),
    .token_inside(token_inside),
    .token_symbol(token_symbol),
    .token_chip(token_chip),
    .token_odd(token_odd),
    .token_index(token_index),
    .token_last(token_last),
    .token_phase(token_phase),
    .chips_valid(chips_valid),
    .chips(chips),
    .chips_odd(chips_odd),
    .chips_index(chips_index),
    .chips_last(chips_last),
    .chips_phase(chips_phase)
  );

  // Shaping
  logic               shaped_valid;
  logic signed [14:0] shaped;
  logic [11:0]        shaped_index;
  logic               shaped_last;
  logic [7:0]         shaped_phase;

  sic_lane_shaper u_shaper (
    .clk(clk),
    .rst_n(rst_n),
    .step(step),
    .chips_valid(chips_valid),
    .chips(chips),
    .chips_odd(chips_odd),
    .chips_index(chips_index),
    .chips_last(chips_last),
    .chips_phase(chips_phase),
    .shaped_valid(shaped_valid),
    .shaped(shaped),
    .shaped_index(shaped_index),
    .shaped_last(shaped_last),
    .shaped_phase(shaped_phase)
  );

  // Rotation
  logic        rotated_valid;
  logic [11:0] rotated_index;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;
  logic        rotated_last;

  sic_lane_rotator u_rotator (
    .clk(clk),
    .rst_n(rst_n),
    .step(step),
    .pass_sub(pass_sub),
    .pass_amplitude(pass_amplitude),
    .shaped_valid(shaped_valid),
    .shaped(shaped),
    .shaped_index(shaped_index),
    .shaped_last(shaped_last),
    .shaped_phase(shaped_phase),
    .rotated_valid(rotated_valid),
    .rotated_index(rotated_index),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q),
    .rotated_last(rotated_last)
  );

  // Output register
  sic_lane_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .rotated_valid(rotated_valid),
    .rotated_index(rotated_index),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q),
    .rotated_last(rotated_last),
    .empty_done(empty_done),
    .credit(credit_r),
    .step(step),
    .upd_valid(upd_valid),
    .upd_index(upd_index),
    .upd_i(upd_i),
    .upd_q(upd_q),
    .upd_last(upd_last),
    .pass_end(pass_end),
    .pass_empty(pass_empty)
  );

endmodule
