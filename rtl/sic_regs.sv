// Register file in the core domain, with the core side of the APB handshake.
// A synchronized request captures the held access, the next cycle decodes it,
// performs any write and registers the read data, and the acknowledge then
// stays high until the request falls. A request that is still up when the
// core leaves reset may have been served before the reset, so we leave it
// unanswered and wait for it to fall. The APB side ends that access with an
// error.
module sic_regs
  import sic_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               apb_req,
  input  logic [11:0]                        apb_addr,
  input  logic [31:0]                        apb_wdata,
  input  logic                               apb_write,
  output logic                               apb_ack,
  output logic [31:0]                        apb_rdata,
  output logic                               apb_slverr,

  output logic                               job_write,
  output logic [1:0]                         job_lane,
  output logic [4:0]                         job_slot,
  output logic                               job_sub,
  output logic                               job_last,
  output logic [19:0]                        job_window,

  input  logic [LANES-1:0][2:0]              queue_count,
  output logic [1:0]                         read_lane,
  input  logic [DESC_ENTRIES-1:0]            read_busy,
  input  logic [DESC_ENTRIES-1:0]            read_ready,
  input  logic [LANES-1:0]                   finish_valid,
  input  logic [LANES-1:0][4:0]              finish_slot,
  input  logic                               idle,
  input  logic                               read_taking,
  input  logic                               read_waiting,
  input  logic                               unload_running,
  input  logic                               unload_done,

  output logic                               control_load,
  output logic                               control_unload,
  output logic                               control_read_open,
  output logic                               read_open_pulse,
  input  logic                               load_done,
  input  logic                               seg_error,
  input  logic                               desc_error,
  input  logic                               clip,

  output logic [LANES-1:0]                   cfg_valid,
  output logic [2:0]                         cfg_addr,
  output logic [31:0]                        cfg_data,
  output logic [LANES-1:0]                   cfg_pending
);

  localparam logic [31:0] ID_VALUE = 32'h5349_4302;

  typedef enum logic [1:0] {
    START,
    IDLE,
    ACCESS,
    ACK
  } state_t;

  state_t      state;
  logic        req_sync;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_write;

  logic        aligned;
  logic        hit_id;
  logic        hit_config;
  logic        hit_control;
  logic        hit_status;
  logic        hit_job;
  logic        hit_sticky;
  logic        hit_done;
  logic        hit_busy;
  logic        hit_ready;
  logic        hit_code;
  logic        listed;
  logic [1:0]  reg_lane;
  logic [1:0]  code_lane;

  logic [1:0]  new_job_lane;
  logic [4:0]  new_job_slot;
  logic        job_refused;
  logic        writing;

  logic                               sticky_desc;
  logic                               sticky_seg;
  logic                               sticky_job;
  logic                               sticky_clip;
  logic [LANES-1:0][DESC_ENTRIES-1:0] done;
  logic [LANES-1:0][DESC_ENTRIES-1:0] done_set;
  logic [31:0]                        read_value;

  // Request from the APB domain. The synchronizer has no reset so that it
  // keeps sampling through a core reset and shows at once whether a request
  // was pending when the reset ended.
  sync_bit u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .data_in(apb_req),
    .data_out(req_sync)
  );

  // Capture the held access once its request is synchronized
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      access_addr <= apb_addr;
      access_wdata <= apb_wdata;
      access_write <= apb_write;
    end
  end

  // A request found pending after reset goes straight to ACK, which raises no
  // acknowledge and only waits for the request to fall. The response
  // registers then keep what they hold, because the APB side may be taking an
  // acknowledge from before the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= START;
      apb_ack <= 1'b0;
    end else begin
      case (state)
        START: begin
          state <= req_sync ? ACK : IDLE;
        end

        IDLE: begin
          if (req_sync) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          apb_ack <= 1'b1;
          state <= ACK;
        end

        ACK: begin
          if (!req_sync) begin
            apb_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Address decode
  assign aligned = access_addr[1:0] == 2'b00;
  assign hit_id = aligned && access_addr[11:2] == 10'h000;
  assign hit_config = aligned && access_addr[11:2] == 10'h001;
  assign hit_control = aligned && access_addr[11:2] == 10'h002;
  assign hit_status = aligned && access_addr[11:2] == 10'h003;
  assign hit_job = aligned && access_addr[11:2] == 10'h004;
  assign hit_sticky = aligned && access_addr[11:2] == 10'h005;
  assign hit_done = aligned && access_addr[11:4] == 8'h04;
  assign hit_busy = aligned && access_addr[11:4] == 8'h06;
  assign hit_ready = aligned && access_addr[11:4] == 8'h08;
  assign hit_code = aligned && access_addr[11:7] == 5'b00010;
  assign listed = hit_id || hit_config || hit_control || hit_status || hit_job || hit_sticky
               || hit_done || hit_busy || hit_ready || hit_code;
  assign reg_lane = access_addr[3:2];
  assign read_lane = reg_lane;
  assign code_lane = access_addr[6:5];

  assign writing = (state == ACCESS) && access_write;

  // Job check against the queue and the slot range
  assign new_job_lane = access_wdata[1:0];
  assign new_job_slot = access_wdata[6:2];
  assign job_refused = (32'(new_job_slot) >= DESC_ENTRIES) || (32'(queue_count[new_job_lane]) >= JOB_QUEUE);

  // Read data
  always_comb begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_config) begin
      read_value[4:0] = 5'(DESC_ENTRIES);
      read_value[12:8] = 5'(SLOT_WORDS);
      read_value[17:16] = 2'(LANES - 1);
    end
    if (hit_control) begin
      read_value[0] = control_load;
      read_value[1] = control_unload;
      read_value[2] = control_read_open;
    end
    if (hit_status) begin
      for (int l = 0; l < LANES; l++) begin
        read_value[3*l +: 3] = queue_count[l];
      end
      read_value[12] = idle;
      read_value[13] = read_taking;
      read_value[14] = read_waiting;
      read_value[15] = unload_running;
      read_value[16] = control_load;
    end
    if (hit_sticky) begin
      read_value[0] = sticky_desc;
      read_value[1] = sticky_seg;
      read_value[2] = sticky_job;
      read_value[3] = sticky_clip;
    end
    if (hit_done) begin
      read_value[DESC_ENTRIES-1:0] = done[reg_lane];
    end
    if (hit_busy) begin
      read_value[DESC_ENTRIES-1:0] = read_busy;
    end
    if (hit_ready) begin
      read_value[DESC_ENTRIES-1:0] = read_ready;
    end
  end

  // Response, written only for a served request
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      apb_rdata <= access_write ? 32'd0 : read_value;
      apb_slverr <= !listed || (access_write && hit_job && job_refused);
    end
  end

  // CONTROL
  assign read_open_pulse = writing && hit_control && access_wdata[2] && !control_read_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_load <= 1'b0;
      control_unload <= 1'b0;
      control_read_open <= 1'b0;
    end else begin
      if (load_done) begin
        control_load <= 1'b0;
      end
      if (unload_done) begin
        control_unload <= 1'b0;
      end
      if (writing && hit_control) begin
        // A write in the cycle of load_done counts as made during the load
        // and changes nothing, so the load engine sees load_enable fall
        control_load <= access_wdata[0] && !load_done;
        control_read_open <= access_wdata[2];
        if (!unload_running) begin
          control_unload <= access_wdata[1];
        end
      end
    end
  end

  // STICKY, set wins over clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_desc <= 1'b0;
      sticky_seg <= 1'b0;
      sticky_job <= 1'b0;
      sticky_clip <= 1'b0;
    end else begin
      if (writing && hit_sticky) begin
        sticky_desc <= sticky_desc && !access_wdata[0];
        sticky_seg <= sticky_seg && !access_wdata[1];
        sticky_job <= sticky_job && !access_wdata[2];
        sticky_clip <= sticky_clip && !access_wdata[3];
      end
      if (desc_error) begin
        sticky_desc <= 1'b1;
      end
      if (seg_error) begin
        sticky_seg <= 1'b1;
      end
      if (writing && hit_job && job_refused) begin
        sticky_job <= 1'b1;
      end
      if (clip) begin
        sticky_clip <= 1'b1;
      end
    end
  end

  // DONE, set wins over clear
  always_comb begin
    done_set = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < DESC_ENTRIES; s++) begin
        done_set[l][s] = finish_valid[l] && finish_slot[l] == 5'(s);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (writing && hit_done && reg_lane == 2'(l)) begin
          done[l] <= (done[l] & ~access_wdata[DESC_ENTRIES-1:0]) | done_set[l];
        end else begin
          done[l] <= done[l] | done_set[l];
        end
      end
    end
  end

  // JOB write to the scheduler
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_write <= 1'b0;
    end else begin
      job_write <= writing && hit_job && !job_refused;
    end
  end

  // The access registers hold still while the acknowledge is high, so they
  // carry the job and the code word with their one-cycle valid bits
  assign job_lane = new_job_lane;
  assign job_slot = new_job_slot;
  assign job_sub = access_wdata[7];
  assign job_last = access_wdata[8];
  assign job_window = access_wdata[28:9];

  // Code words to the lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      cfg_pending[l] = writing && hit_code && code_lane == 2'(l);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= cfg_pending;
    end
  end

  assign cfg_addr = access_addr[4:2];
  assign cfg_data = access_wdata;

endmodule
