// APB slave in the APB domain, with a four-phase handshake into the core
// domain. We capture each access into held registers, raise the request and
// complete the APB transfer once the synchronized acknowledge comes back. The
// core leaves a request unanswered that is still up when its reset ends, so
// we end an access that saw the core in reset ourselves, with an error, once
// the core has been back long enough to have answered a request it served.
module sic_apb_slave (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        core_rst_n_port,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  output logic        req,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        req_write,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_slverr
);

  typedef enum logic [1:0] {
    SETTLE,
    IDLE,
    WAIT
  } state_t;

  state_t     state;
  logic [1:0] settle_count;
  logic [2:0] reset_count;
  logic [2:0] quiet_count;
  logic       hit;
  logic       hit_now;
  logic       ack_sync;
  logic       core_alive_raw;
  logic       core_alive;
  logic       start;

  // Acknowledge from the core domain. The core reset port clears its first
  // stage, so that an acknowledge which a reset cuts short after we caught
  // it does not complete the access unless it is already in the second
  // stage.
  sync_bit_clear u_ack_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .clear_n(core_rst_n_port),
    .data_in(ack),
    .data_out(ack_sync)
  );

  // Core reset seen in the APB domain. The first synchronizer is cleared by
  // the core reset port itself, so it catches even a short reset, and the
  // second takes that asynchronous clear off our state machine.
  sync_bit u_core_reset (
    .clk(apb_clk),
    .rst_n(core_rst_n_port),
    .data_in(1'b1),
    .data_out(core_alive_raw)
  );

  sync_bit u_core_alive_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .data_in(core_alive_raw),
    .data_out(core_alive)
  );

  assign start = (state == IDLE) && apb_sel && apb_enable && !apb_ready && !ack_sync;

  // Core reset seen during the access, or already at its start
  assign hit_now = hit || !core_alive;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      hit <= 1'b0;
    end else if (start) begin
      hit <= !core_alive;
    end else if (state == WAIT && !core_alive) begin
      hit <= 1'b1;
    end
  end

  // A core that stays in reset for eight cycles ends the access at once.
  // Once the core is back, a request that it served is answered within
  // 5 core and 3 APB cycles, so eight quiet cycles mean that it found the
  // request pending after its reset and will not answer.
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      reset_count <= 3'd0;
      quiet_count <= 3'd0;
    end else begin
      if (state == WAIT && !core_alive) begin
        reset_count <= reset_count + 3'd1;
      end else begin
        reset_count <= 3'd0;
      end

      if (state == WAIT && hit_now && core_alive) begin
        quiet_count <= quiet_count + 3'd1;
      end else begin
        quiet_count <= 3'd0;
      end
    end
  end

  // Held access: no reset on purpose. An access whose request the core may
  // already have seen when apb_rst_n asserts must keep its own address and
  // data until the core has captured them.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      req_addr <= apb_addr;
      req_wdata <= apb_wdata;
      req_write <= apb_write;
    end
  end

  // Handshake and transfer completion
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      state <= SETTLE;
      settle_count <= 2'd0;
      req <= 1'b0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      apb_rdata <= 32'd0;
    end else begin
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;

      unique case (state)
        // After an APB reset the core may still be answering a request that
        // the reset cut off. We wait four cycles, longer than the core takes
        // to capture the held access and drop its acknowledge, before the held
        // registers may change.
        SETTLE: begin
          settle_count <= settle_count + 2'd1;
          if (settle_count == 2'd3) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (start) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end

        // An acknowledge counts only while we see the core out of reset,
        // which also lets one from before a reset drain from its
        // synchronizer. The core may still leave reset and see the request
        // after we give up on it, so we settle again before the held
        // registers may change.
        WAIT: begin
          if (ack_sync && core_alive) begin
            req <= 1'b0;
            apb_ready <= 1'b1;
            apb_slverr <= ack_slverr;
            apb_rdata <= ack_rdata;
            state <= IDLE;
          end else if (quiet_count == 3'd7) begin
            req <= 1'b0;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= 32'd0;
            state <= IDLE;
          end else if (reset_count == 3'd7) begin
            req <= 1'b0;
            apb_ready <= 1'b1;
            apb_slverr <= 1'b1;
            apb_rdata <= 32'd0;
            settle_count <= 2'd0;
            state <= SETTLE;
          end
        end
      endcase
    end
  end

endmodule
