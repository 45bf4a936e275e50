// Read-add-write pipeline of one residual bank. A granted update or stream beat
// passes the request register (E2), the read on port A (E3), the read data
// register (E4) and the sum register (E5), and is written on port B (E6). The
// three older writes that the read cannot see sit in the sum register and two
// history stages, whose row compares are registered a cycle early so that the
// sum loop holds only a 4:1 select and the saturating add. An update whose I
// or Q sum was clipped by that add raises clip for its one E5 cycle.
module sic_bank
  import sic_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_mode,

  input  logic [LANES-1:0]             head_valid,
  input  logic [LANES-1:0][2:0]        head_bank,
  input  logic [LANES-1:0][8:0]        head_row,
  input  logic [LANES-1:0][31:0]       head_sample,
  input  logic [LANES-1:0]             head_last,

  input  logic                         beat_valid,
  input  logic [1:0]                   beat_pair,
  input  logic                         beat_forced,
  input  logic                         beat_write,
  input  logic [8:0]                   beat_row,
  input  logic [31:0]                  beat_sample,
  input  logic                         beat_tag,

  output logic                         read_valid,
  output logic                         read_tag,
  output logic [31:0]                  read_data,
  output logic                         last_valid,
  output logic [1:0]                   last_lane,
  output logic                         clip
);

  typedef enum logic [1:0] {
    OP_UPDATE,
    OP_WRITE,
    OP_READ
  } op_t;

  // selects of the forward, one-hot
  localparam int FROM_SUM = 0;
  localparam int FROM_HIST1 = 1;
  localparam int FROM_HIST2 = 2;
  localparam int FROM_RAM = 3;

  logic bank_clk;
  logic clock_enable;

  logic [LANES-1:0] unused_lane_grant;
  logic [BANKS-1:0][LANES-1:0] bank_lane_grant;
  logic [BANKS-1:0] bank_beat_grant;
  logic unused_beat_grant;
  logic [BANKS-1:0] bank_request;

  logic [LANES-1:0] lane_select;
  logic beat_select;

  // request mux
  logic        grant_valid;
  op_t         grant_op;
  logic [8:0]  grant_row;
  logic [31:0] grant_data;
  logic [1:0]  grant_lane;
  logic        grant_last;

  // E2 request register
  logic        req_valid;
  op_t         req_op;
  logic [8:0]  req_row;
  logic [31:0] req_data;
  logic [1:0]  req_lane;
  logic        req_last;
  logic        req_tag;

  // E3
  logic        s3_valid;
  op_t         s3_op;
  logic [8:0]  s3_row;
  logic [31:0] s3_data;
  logic [1:0]  s3_lane;
  logic        s3_last;
  logic        s3_tag;
  logic [3:0]  s3_select;

  // E4
  logic        s4_valid;
  op_t         s4_op;
  logic [8:0]  s4_row;
  logic [31:0] s4_data;
  logic [1:0]  s4_lane;
  logic        s4_last;
  logic        s4_tag;
  logic [3:0]  s4_select;
  logic [31:0] ram_data;
  logic [31:0] ram_read_data;

  // E5 sum register and write history
  logic        sum_write;
  logic        sum_read;
  logic        sum_last;
  logic        sum_clip;
  logic [8:0]  sum_row;
  logic [1:0]  sum_lane;
  logic        sum_tag;
  logic [31:0] sum;
  logic        hist1_valid;
  logic [8:0]  hist1_row;
  logic [31:0] hist1;
  logic        hist2_valid;
  logic [31:0] hist2;

  logic [31:0] forward;
  logic [31:0] next_sum;
  logic        next_clip;

  // arbiter copy on the ungated clock
  sic_xbar_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_bank(head_bank),
    .beat_valid(beat_valid),
    .beat_pair(beat_pair),
    .beat_forced(beat_forced),
    .lane_grant(unused_lane_grant),
    .bank_lane_grant(bank_lane_grant),
    .bank_beat_grant(bank_beat_grant),
    .beat_grant(unused_beat_grant),
    .bank_request(bank_request)
  );

  assign lane_select = bank_lane_grant[BANK];
  assign beat_select = bank_beat_grant[BANK];

  // The gate opens in the cycle a request for this bank is seen, so the request
  // register catches the grant, and stays open until every stage has drained.
  assign clock_enable = bank_request[BANK]
                     || req_valid
                     || s3_valid
                     || s4_valid
                     || sum_write
                     || sum_read
                     || hist1_valid
                     || hist2_valid;

  clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_mode),
    .gated_clk(bank_clk)
  );

  // crossbar select
  always_comb begin
    grant_valid = (lane_select != '0) || beat_select;
    grant_op = OP_UPDATE;
    grant_row = '0;
    grant_data = '0;
    grant_lane = '0;
    grant_last = 1'b0;

    for (int l = 0; l < LANES; l++) begin
      grant_row |= {9{lane_select[l]}} & head_row[l];
      grant_data |= {32{lane_select[l]}} & head_sample[l];
      grant_lane |= {2{lane_select[l]}} & 2'(l);
      grant_last |= lane_select[l] && head_last[l];
    end

    if (beat_select) begin
      grant_op = beat_write ? OP_WRITE : OP_READ;
    end
    grant_row |= {9{beat_select}} & beat_row;
    grant_data |= {32{beat_select}} & beat_sample;
  end

  // E2
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= grant_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    req_op <= grant_op;
    req_row <= grant_row;
    req_data <= grant_data;
    req_lane <= grant_lane;
    req_last <= grant_last;
    req_tag <= beat_tag;
  end

  // E3 and E6 on the macro
  sram_2p_512x32 u_ram (
    .clk(bank_clk),
    .read_en(req_valid && (req_op != OP_WRITE)),
    .read_addr(req_row),
    .read_data(ram_read_data),
    .write_en(sum_write),
    .write_addr(sum_row),
    .write_data(sum)
  );

  // E3 stage, with the forward compares against the three older writes
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= req_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    s3_op <= req_op;
    s3_row <= req_row;
    s3_data <= req_data;
    s3_lane <= req_lane;
    s3_last <= req_last;
    s3_tag <= req_tag;
  end

  // youngest match first: E4 will be in the sum register, the sum register in
  // history 1, history 1 in history 2
  always_comb begin
    s3_select = '0;
    if (s4_valid && (s4_op != OP_READ) && (s4_row == s3_row)) begin
      s3_select[FROM_SUM] = 1'b1;
    end else if (sum_write && (sum_row == s3_row)) begin
      s3_select[FROM_HIST1] = 1'b1;
    end else if (hist1_valid && (hist1_row == s3_row)) begin
      s3_select[FROM_HIST2] = 1'b1;
    end else begin
      s3_select[FROM_RAM] = 1'b1;
    end
  end

  // E4
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    s4_op <= s3_op;
    s4_row <= s3_row;
    s4_data <= s3_data;
    s4_lane <= s3_lane;
    s4_last <= s3_last;
    s4_tag <= s3_tag;
    s4_select <= s3_select;
  end

  // Nothing may sit between the macro outputs and this register, because the
  // macro's read uses most of the cycle.
  always_ff @(posedge bank_clk) begin
    ram_data <= ram_read_data;
  end

  // forward and add
  always_comb begin
    forward = ({32{s4_select[FROM_SUM]}} & sum)
            | ({32{s4_select[FROM_HIST1]}} & hist1)
            | ({32{s4_select[FROM_HIST2]}} & hist2)
            | ({32{s4_select[FROM_RAM]}} & ram_data);

    case (s4_op)
      OP_UPDATE: next_sum = {saturate_add(forward[31:16], s4_data[31:16]), saturate_add(forward[15:0], s4_data[15:0])};
      OP_WRITE:  next_sum = s4_data;
      default:   next_sum = forward;
    endcase

    // only an update adds, so only an update can clip
    next_clip = s4_valid && (s4_op == OP_UPDATE)
             && (add_clips(forward[31:16], s4_data[31:16]) || add_clips(forward[15:0], s4_data[15:0]));
  end

  // E5
  always_ff @(posedge bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_write <= 1'b0;
      sum_read <= 1'b0;
      sum_last <= 1'b0;
      sum_clip <= 1'b0;
      hist1_valid <= 1'b0;
      hist2_valid <= 1'b0;
    end else begin
      sum_write <= s4_valid && (s4_op != OP_READ);
      sum_read <= s4_valid && (s4_op == OP_READ);
      sum_last <= s4_valid && (s4_op == OP_UPDATE) && s4_last;
      sum_clip <= next_clip;
      hist1_valid <= sum_write;
      hist2_valid <= hist1_valid;
    end
  end

  always_ff @(posedge bank_clk) begin
    sum <= next_sum;
    sum_row <= s4_row;
    sum_lane <= s4_lane;
    sum_tag <= s4_tag;
    hist1 <= sum;
    hist1_row <= sum_row;
    hist2 <= hist1;
  end

  assign read_valid = sum_read;
  assign read_tag = sum_tag;
  assign read_data = sum;
  assign last_valid = sum_last;
  assign last_lane = sum_lane;
  assign clip = sum_clip;

  function automatic logic [15:0] saturate_add(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {a[15], a} + {b[15], b};
    if (total[16] != total[15]) begin
      return total[16] ? 16'h8000 : 16'h7fff;
    end
    return total[15:0];
  endfunction

  // the sum of two 16-bit values leaves the 16-bit range
  function automatic logic add_clips(input logic [15:0] a, input logic [15:0] b);
    logic [16:0] total;
    total = {a[15], a} + {b[15], b};
    return total[16] != total[15];
  endfunction

  // a forward never finds the sum register holding a read
  assert property (@(posedge bank_clk) disable iff (!rst_n)
    !(s4_valid && s4_select[FROM_SUM] && !sum_write));

endmodule
