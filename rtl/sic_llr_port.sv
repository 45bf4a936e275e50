// LLR port. A header is registered and checked against its slot before
// llr_ready rises, as on the descriptor port; the data words of a taken
// transfer then move one a cycle. Every taken word is registered at the pins,
// handled a cycle later and carried to its lane by one more register, the
// same delay as a descriptor's.
module sic_llr_port
  import sic_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               llr_valid,
  output logic                               llr_ready,
  input  logic [31:0]                        llr_data,
  input  logic                               llr_last,

  output logic [1:0]                         header_lane,
  output logic [4:0]                         header_slot,
  input  logic                               header_held,
  input  logic                               header_buf,
  input  logic                               desc_taking,
  input  logic [1:0]                         desc_lane,
  input  logic [4:0]                         desc_slot,

  output logic                               open,
  output logic                               close,
  output logic                               touch,
  output logic [1:0]                         event_lane,
  output logic [4:0]                         event_slot,
  output logic [LANES-1:0]                   pending,

  output logic [LANES-1:0]                   llr_wvalid,
  output logic [LANES-1:0]                   llr_wlen,
  output logic [4:0]                         llr_wslot,
  output logic                               llr_wbuf,
  output logic [4:0]                         llr_wword,
  output logic [31:0]                        llr_wdata
);

  localparam logic [5:0] WORD_LIMIT = 6'(SLOT_WORDS);

  // pin registers
  logic        look_valid;
  logic        in_transfer;
  logic        word_valid;
  logic        word_header;
  logic [31:0] word_data;
  logic        word_last;

  // transfer in progress
  logic [1:0]  xfer_lane;
  logic [4:0]  xfer_slot;
  logic        xfer_buf;
  logic [5:0]  xfer_word;
  logic        xfer_complete;
  logic        xfer_drop;

  // header fields of the registered word
  logic [5:0]  header_first;
  logic        header_complete;
  logic        header_bad;

  logic        take_header;
  logic        take_data;
  logic        yield;
  logic [5:0]  word;
  logic        route_write;
  logic        route_len;
  logic        route_buf;
  logic [4:0]  route_word;

  // The word register holds the offered header while ready is low and the
  // taken word in the cycle after a handshake.
  always_ff @(posedge clk) begin
    word_data <= llr_data;
    word_last <= llr_last;
  end

  assign header_lane = word_data[31:30];
  assign header_slot = word_data[29:25];
  assign header_first = ({1'b0, word_data[24:20]} >= WORD_LIMIT) ? WORD_LIMIT : {1'b0, word_data[24:20]};
  assign header_complete = word_data[19];
  assign header_bad = 32'(header_slot) >= DESC_ENTRIES;

  // A descriptor taken now for the slot of the transfer, or of the offered
  // header, is written with the LLR word taken at the same edge, so the next
  // word must wait a cycle. The descriptor then goes second, and words taken
  // later reach the lane after it, as they came at the pins.
  assign yield = desc_taking
              && desc_lane == (in_transfer ? xfer_lane : header_lane)
              && desc_slot == (in_transfer ? xfer_slot : header_slot);

  // Handshake. Between transfers ready waits for the hold check of the
  // offered header; inside a transfer it stays high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      llr_ready <= 1'b0;
      in_transfer <= 1'b0;
      word_valid <= 1'b0;
      word_header <= 1'b0;
    end else begin
      look_valid <= llr_valid && !llr_ready && !in_transfer;
      word_valid <= llr_valid && llr_ready;
      word_header <= !in_transfer;
      if (in_transfer) begin
        llr_ready <= !(llr_valid && llr_ready && llr_last) && !yield;
        if (llr_valid && llr_ready && llr_last) begin
          in_transfer <= 1'b0;
        end
      end else if (llr_valid && llr_ready) begin
        llr_ready <= !llr_last && !yield;
        in_transfer <= !llr_last;
      end else begin
        llr_ready <= look_valid && !header_held && !llr_ready && !yield;
      end
    end
  end

  // Taken word
  assign take_header = word_valid && word_header;
  assign take_data = word_valid && !word_header;

  // The transfer's fields are set at the header's handshake, when the word
  // register already holds the header, so that the yield check sees them
  // from the first data word on.
  always_ff @(posedge clk) begin
    if (llr_valid && llr_ready && !in_transfer) begin
      xfer_lane <= header_lane;
      xfer_slot <= header_slot;
      xfer_buf <= header_buf;
      xfer_word <= header_first;
      xfer_complete <= header_complete;
      xfer_drop <= header_bad;
    end else if (take_data && xfer_word < WORD_LIMIT) begin
      xfer_word <= xfer_word + 6'd1;
    end
  end

  // Slot state events. A slot beyond the last matches no slot state, so
  // these leave out the range check to keep the wide decode short.
  assign open = take_header;
  assign close = word_valid && word_last && (word_header ? header_complete : xfer_complete);
  assign touch = word_valid && (word_header ? !header_bad : !xfer_drop);
  assign event_lane = word_header ? header_lane : xfer_lane;
  assign event_slot = word_header ? header_slot : xfer_slot;

  // Word to write, and the length at the end of a completing transfer. The
  // length is the word number plus the write bit, so a dropped last word
  // leaves it at the slot's word count. The word number has five bits at the
  // lane, so at 32 words a slot that count comes out as 31.
  assign word = word_header ? header_first : xfer_word;
  assign route_write = take_data && !xfer_drop && word < WORD_LIMIT;
  assign route_len = close && (word_header ? !header_bad : !xfer_drop);
  assign route_buf = word_header ? header_buf : xfer_buf;
  assign route_word = (word > 6'd31) ? 5'd31 : word[4:0];

  // Towards the lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_wvalid <= '0;
      llr_wlen <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        llr_wvalid[l] <= route_write && event_lane == 2'(l);
        llr_wlen[l] <= route_len && event_lane == 2'(l);
      end
    end
  end

  // The lane reads the fields only with a valid bit, so they load every cycle
  always_ff @(posedge clk) begin
    llr_wslot <= event_slot;
    llr_wbuf <= route_buf;
    llr_wword <= route_word;
    llr_wdata <= word_data;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      pending[l] = (route_write || route_len) && event_lane == 2'(l);
    end
  end

endmodule
