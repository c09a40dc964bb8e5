// Channel ring node

module zae_ring_node
  import zae_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  // register ring, ring_clk domain
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_in_valid,
  input  logic                  ring_in_resp,
  input  logic                  ring_in_write,
  input  logic                  ring_in_error,
  input  logic [3:0]            ring_in_node,
  input  logic [7:0]            ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_resp,
  output logic                  ring_out_write,
  output logic                  ring_out_error,
  output logic [3:0]            ring_out_node,
  output logic [7:0]            ring_out_addr,
  output logic [31:0]           ring_out_data,

  // channel registers, clk domain
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic [SLOTS-1:0]      zone_open,
  input  logic [SLOTS-1:0]      zone_finished,
  input  logic [SLOTS-1:0]      zone_error,
  input  logic [SLOTS*WP_W-1:0] zone_wp,
  input  logic [SLOTS-1:0]      front_busy,
  input  logic [SLOTS-1:0]      back_busy,
  input  logic                  back_idle,
  input  logic                  offline,
  input  logic [5:0]            trk_count,
  input  logic                  trk_full,
  input  logic                  trk_head_valid,
  input  logic [1:0]            trk_head_slot,
  input  logic [SLOTS-1:0]      trk_busy,
  input  logic                  bist_busy,
  input  logic                  bist_done,
  input  logic                  bist_fail,
  input  logic [3:0]            bist_fail_mask,
  input  logic [7:0]            bist_fail_addr,
  output logic                  open_valid,
  output logic [1:0]            open_slot,
  output logic                  bist_start,
  output logic                  bist_clear
);

  localparam logic [31:0] CHANNEL_ID = 32'h5A43_0000 | 32'(DEPTH);

  // register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_CONTROL = 8'h02;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h0C;

  // handshake states
  typedef enum logic [1:0] {
    RING_IDLE,
    RING_LOAD,
    RING_WAIT_ACK,
    RING_WAIT_RELEASE
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_EXECUTE,
    CORE_RESPOND,
    CORE_RELEASE
  } core_state_t;

  // clk side registers
  core_state_t core_state;
  logic        req_clk;
  logic        armed;
  logic        ack_clk;
  logic [32:0] response_hold;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [1:0]  access_data;
  logic        open_refused;
  logic        bist_refused;

  // ring_clk side registers
  logic        ring_rst_q;
  logic        in_valid;
  logic        in_resp;
  logic        in_write;
  logic        in_error;
  logic [3:0]  in_node;
  logic [7:0]  in_addr;
  logic [31:0] in_data;

  ring_state_t ring_state;
  logic        ring_req;
  logic [10:0] request_hold;
  logic [7:0]  reply_addr;
  logic        reply_write;
  logic        reply_pending;
  logic        reply_owed;
  logic        reply_error;
  logic [31:0] reply_data;
  logic        ack_ring;
  logic        armed_ring;
  logic        core_rst_n_ring;

  // register the ring reset
  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  // Register the incoming packet. Its valid and the outgoing valid reset with
  // the ring_rst_n pin, so that a request in the first cycle after the reset
  // is taken and no packet leaves while the pin is low.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_resp <= ring_in_resp;
    in_write <= ring_in_write;
    in_error <= ring_in_error;
    in_node <= ring_in_node;
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
  end

  // take the acknowledge, the armed level and the clk reset state into ring_clk
  zae_sync #(.WIDTH(1)) u_sync_ack (
    .clk (ring_clk),
    .d   (ack_clk),
    .q   (ack_ring)
  );

  zae_sync #(.WIDTH(1)) u_sync_armed (
    .clk (ring_clk),
    .d   (armed),
    .q   (armed_ring)
  );

  zae_sync #(.WIDTH(1)) u_sync_core_reset (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_ring)
  );

  // decode the registered packet
  logic local_request;
  logic forward;
  logic start;
  logic refuse;

  always_comb begin
    local_request = in_valid && !in_resp && in_node == 4'd0;
    forward = in_valid && !local_request;
    start = local_request && ring_state == RING_IDLE && !ack_ring;
    refuse = local_request && !start;
  end

  // Run the four-phase handshake. The request word is loaded one cycle before
  // req rises and holds until the handshake ends, so the clk side can take it
  // directly once it sees req. A ring reset stops a request before req rises
  // but never withdraws a raised req, because the clk side may already be
  // taking the word; that handshake runs to its end and its reply is dropped.
  // Both resets together clear it. req rises only while the clk side is seen
  // armed, and a request that finds it unarmed ends with an error reply.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q && !core_rst_n_ring) begin
      ring_state <= RING_IDLE;
      ring_req <= 1'b0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (start) begin
            ring_state <= RING_LOAD;
          end
        end
        RING_LOAD: begin
          if (ring_rst_q && armed_ring) begin
            ring_req <= 1'b1;
            ring_state <= RING_WAIT_ACK;
          end else if (ring_rst_q) begin
            ring_state <= RING_WAIT_RELEASE;
          end else begin
            ring_state <= RING_IDLE;
          end
        end
        RING_WAIT_ACK: begin
          if (ack_ring || !armed_ring) begin
            ring_req <= 1'b0;
            ring_state <= RING_WAIT_RELEASE;
          end
        end
        default: begin
          if (!ack_ring) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // hold the request word, with only the write data bits that a register uses
  always_ff @(posedge ring_clk) begin
    if (start) begin
      request_hold <= {in_write, in_addr, in_data[1:0]};
    end
  end

  // note a request that a ring reset has not cut
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      reply_owed <= 1'b0;
    end else if (start) begin
      reply_owed <= 1'b1;
    end else if (ring_state == RING_WAIT_RELEASE && !ack_ring) begin
      reply_owed <= 1'b0;
    end
  end

  // Queue the reply: a refusal at once, a response or a reset error once the
  // handshake has returned to idle, so that the node is free again when the
  // reply leaves.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      reply_pending <= 1'b0;
    end else if (refuse) begin
      reply_pending <= 1'b1;
    end else if (ring_state == RING_WAIT_RELEASE && !ack_ring && reply_owed) begin
      reply_pending <= 1'b1;
    end else if (!forward) begin
      reply_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start || refuse) begin
      reply_addr <= in_addr;
      reply_write <= in_write;
    end
  end

  // Take the response word straight from the clk side's hold register. It is
  // written one clk cycle before ack rises and holds until req falls, so it is
  // stable for the whole ring_clk cycle in which the synchronized ack is seen.
  logic response_take;

  assign response_take = ring_state == RING_WAIT_ACK && ack_ring && armed_ring;

  always_ff @(posedge ring_clk) begin
    if (refuse) begin
      reply_error <= 1'b1;
      reply_data <= '0;
    end else if (response_take) begin
      reply_error <= response_hold[32];
      reply_data <= response_hold[31:0];
    end else if ((ring_state == RING_LOAD || ring_state == RING_WAIT_ACK) && !armed_ring) begin
      reply_error <= 1'b1;
      reply_data <= '0;
    end
  end

  // drive the outgoing packet, a forwarded packet ahead of the own reply
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_rst_q) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward || reply_pending;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_resp <= in_resp;
      ring_out_write <= in_write;
      ring_out_error <= in_error;
      ring_out_node <= in_resp ? in_node : in_node - 4'd1;
      ring_out_addr <= in_addr;
      ring_out_data <= in_data;
    end else if (reply_pending) begin
      ring_out_resp <= 1'b1;
      ring_out_write <= reply_write;
      ring_out_error <= reply_error;
      ring_out_node <= 4'd0;
      ring_out_addr <= reply_addr;
      ring_out_data <= reply_data;
    end
  end

  // clk side
  // take req into clk
  zae_sync #(.WIDTH(1)) u_sync_req (
    .clk (clk),
    .d   (ring_req),
    .q   (req_clk)
  );

  // Arm after reset only once req is seen low. The ring_clk side sees the
  // reset two cycles late and may give up on a req that is still high when
  // the reset ends, so that req must not be served.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      armed <= 1'b0;
    end else if (!req_clk) begin
      armed <= 1'b1;
    end
  end

  // serve one request per req pulse
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      ack_clk <= 1'b0;
    end else begin
      case (core_state)
        CORE_IDLE: begin
          if (req_clk && armed) begin
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          core_state <= CORE_RESPOND;
        end
        CORE_RESPOND: begin
          ack_clk <= 1'b1;
          core_state <= CORE_RELEASE;
        end
        default: begin
          if (!req_clk) begin
            ack_clk <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // take the held request word in the cycle that req is seen
  always_ff @(posedge clk) begin
    if (core_state == CORE_IDLE && req_clk && armed) begin
      {access_write, access_addr, access_data} <= request_hold;
    end
  end

  // decode the access
  logic [SLOTS-1:0] slot_busy;
  logic             drained;
  logic [31:0]      status_word;
  logic [31:0]      read_data;
  logic             read_ok;
  logic             zone_access;
  logic             wp_access;
  logic [1:0]       access_slot;
  logic             open_ok;
  logic             open_refuse;
  logic             control_ok;
  logic             control_refuse;
  logic             access_error;

  always_comb begin
    slot_busy = front_busy | back_busy | trk_busy;
    drained = back_idle && slot_busy == '0;

    status_word = '0;
    status_word[0] = trk_full;
    status_word[1] = drained;
    status_word[2] = trk_head_valid;
    status_word[4:3] = trk_head_slot;
    status_word[5] = bist_busy;
    status_word[6] = bist_done;
    status_word[7] = bist_fail;
    status_word[8] = open_refused;
    status_word[9] = bist_refused;
    status_word[13:10] = zone_error;
    status_word[21:16] = trk_count;

    access_slot = access_addr[1:0];
    zone_access = access_addr[7:2] == 6'h01;
    wp_access = access_addr[7:2] == 6'h02;

    // read a register
    read_ok = 1'b1;
    read_data = '0;
    if (access_addr == ADDR_ID) begin
      read_data = CHANNEL_ID;
    end else if (access_addr == ADDR_STATUS) begin
      read_data = status_word;
    end else if (access_addr == ADDR_CONTROL) begin
      read_data = '0;
    end else if (zone_access) begin
      read_data[0] = zone_open[access_slot];
      read_data[1] = zone_finished[access_slot];
      read_data[2] = zone_error[access_slot];
      read_data[3] = slot_busy[access_slot];
    end else if (wp_access) begin
      read_data[WP_W-1:0] = zone_wp[access_slot*WP_W +: WP_W];
    end else if (access_addr == ADDR_BIST_RESULT) begin
      read_data[3:0] = bist_fail_mask;
      read_data[15:8] = bist_fail_addr;
    end else begin
      read_ok = 1'b0;
    end

    // check a write
    open_ok = access_write && zone_access && !slot_busy[access_slot];
    open_refuse = access_write && zone_access && slot_busy[access_slot];
    control_refuse = access_write && access_addr == ADDR_CONTROL &&
                     access_data[0] && !(offline && drained && !bist_busy);
    control_ok = access_write && access_addr == ADDR_CONTROL && !control_refuse;

    if (access_write) begin
      access_error = !(open_ok || control_ok);
    end else begin
      access_error = !read_ok;
    end
  end

  // perform the access once and hold the response until req falls
  always_ff @(posedge clk) begin
    if (core_state == CORE_EXECUTE) begin
      response_hold <= {access_error, access_write ? 32'd0 : read_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      open_valid <= 1'b0;
      open_slot <= '0;
      bist_start <= 1'b0;
      bist_clear <= 1'b0;
      open_refused <= 1'b0;
      bist_refused <= 1'b0;
    end else begin
      open_valid <= 1'b0;
      bist_start <= 1'b0;
      bist_clear <= 1'b0;
      if (core_state == CORE_EXECUTE) begin
        if (open_ok) begin
          open_valid <= 1'b1;
          open_slot <= access_slot;
        end
        if (open_refuse) begin
          open_refused <= 1'b1;
        end
        if (control_refuse) begin
          bist_refused <= 1'b1;
        end
        if (control_ok && access_data[1]) begin
          bist_clear <= 1'b1;
          open_refused <= 1'b0;
          bist_refused <= 1'b0;
        end
        if (control_ok && access_data[0]) begin
          bist_start <= 1'b1;
        end
      end
    end
  end

endmodule
