// Zone map

module zae_zone_map
  import zae_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // lookup
  input  logic                  lookup_valid,
  input  logic [ZONE_W-1:0]     lookup_zone,
  input  logic                  lookup_flush,
  output logic                  result_valid,
  output logic                  result_hit,
  output logic [4:0]            result_entry,
  output logic [1:0]            result_state,
  output logic [WP_W-1:0]       result_capacity,
  output logic [ZONE_W-1:0]     result_zone,

  // admission update
  input  logic                  update_valid,
  input  logic [4:0]            update_entry,
  input  logic [WP_W-1:0]       update_capacity,
  input  logic                  update_finishing,

  // finish sent to the partition
  input  logic                  finish_valid,
  input  logic [4:0]            finish_entry,

  // ring command
  input  logic                  ring_valid,
  input  logic [1:0]            ring_kind,
  input  logic [4:0]            ring_entry,
  input  logic [ZONE_W-1:0]     ring_data,
  input  logic                  ring_allow,
  output logic                  ring_done,
  output logic                  ring_refused,
  output logic                  ring_finish,

  // ring read of an entry through the lookup selector
  input  logic                  read_request,
  input  logic [4:0]            read_entry
);

  localparam int ENTRIES = CHANNELS * SLOTS;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] FINISHING = 2'd2;

  localparam logic [1:0] RING_ZONE = 2'd0;
  localparam logic [1:0] RING_CAPACITY = 2'd1;
  localparam logic [1:0] RING_OPEN = 2'd2;
  localparam logic [1:0] RING_FINISH = 2'd3;

  logic [ENTRIES-1:0][1:0]        state;
  logic [ENTRIES-1:0][ZONE_W-1:0] zone;
  logic [ENTRIES-1:0][WP_W-1:0]   capacity;

  logic                           ring_apply;
  logic                           ring_ok;
  logic [1:0]                     ring_state;
  logic                           map_write;

  logic [ENTRIES-1:0]             zone_write;
  logic [ENTRIES-1:0]             capacity_write;
  logic [WP_W-1:0]                capacity_in;
  logic [ENTRIES-1:0]             zone_clk;
  logic [ENTRIES-1:0]             capacity_clk;

  logic [ENTRIES-1:0]             match_q;
  logic                           match_valid;
  logic [ENTRIES-1:0]             first;
  logic [ENTRIES-1:0]             select;
  logic [1:0]                     select_state;
  logic [WP_W-1:0]                select_capacity;
  logic [ZONE_W-1:0]              select_zone;
  logic [4:0]                     select_entry;

  // check the ring command against the entry state
  assign ring_state = state[ring_entry];

  always_comb begin
    case (ring_kind)
      RING_ZONE:     ring_ok = (ring_state == IDLE);
      RING_CAPACITY: ring_ok = (ring_state == IDLE);
      RING_OPEN:     ring_ok = (ring_state == IDLE);
      default:       ring_ok = (ring_state == OPEN);
    endcase
  end

  assign ring_apply = ring_valid && ring_allow;
  assign ring_done = ring_apply;
  assign ring_refused = ring_apply && !ring_ok;
  assign ring_finish = ring_apply && ring_ok && (ring_kind == RING_FINISH);

  // Invalidate every lookup in flight when the map changes, so that a
  // decision never mixes the state from before and after a write. The finish
  // sent to the partition takes a FINISHING entry to IDLE and voids nothing,
  // because a lookup that matched the entry before decides CLOSED either way.
  assign map_write = update_valid || (ring_apply && ring_ok);

  // update the entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (update_valid && update_entry == 5'(i) && update_finishing)
          state[i] <= FINISHING;
        if (finish_valid && finish_entry == 5'(i))
          state[i] <= IDLE;
        if (ring_apply && ring_ok && ring_entry == 5'(i)) begin
          if (ring_kind == RING_OPEN)
            state[i] <= OPEN;
          if (ring_kind == RING_FINISH)
            state[i] <= FINISHING;
        end
      end
    end
  end

  // Gate each entry's zone and capacity registers, which load only on a
  // ring write or an admission. They carry no reset, because an IDLE entry
  // matches nothing and the ring writes both before it opens the entry.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      zone_write[i] = ring_apply && ring_ok && (ring_kind == RING_ZONE) && (ring_entry == 5'(i));
      capacity_write[i] = (update_valid && update_entry == 5'(i))
                          || (ring_apply && ring_ok && (ring_kind == RING_CAPACITY)
                              && (ring_entry == 5'(i)));
    end
  end

  assign capacity_in = update_valid ? update_capacity : ring_data[WP_W-1:0];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    zae_clock_gate u_zone_gate (
      .clk       (clk),
      .enable    (zone_write[i]),
      .scan_en   (scan_en),
      .gated_clk (zone_clk[i])
    );

    zae_clock_gate u_capacity_gate (
      .clk       (clk),
      .enable    (capacity_write[i]),
      .scan_en   (scan_en),
      .gated_clk (capacity_clk[i])
    );

    logic [ZONE_W-1:0] zone_q;
    logic [WP_W-1:0]   capacity_q;

    always_ff @(posedge zone_clk[i]) begin
      zone_q <= ring_data;
    end

    always_ff @(posedge capacity_clk[i]) begin
      capacity_q <= capacity_in;
    end

    assign zone[i] = zone_q;
    assign capacity[i] = capacity_q;
  end

  // compare the zone with every entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++)
      match_q[i] <= (state[i] != IDLE) && (zone[i] == lookup_zone);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      match_valid <= 1'b0;
    else
      match_valid <= lookup_valid && !lookup_flush && !map_write;
  end

  // select the lowest matching entry
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      first[i] = match_q[i] && !seen;
      seen = seen || match_q[i];
    end
  end

  // A ring read takes the selector for one cycle and voids that lookup.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      select[i] = read_request ? (read_entry == 5'(i)) : first[i];
  end

  always_comb begin
    select_state = '0;
    select_capacity = '0;
    select_zone = '0;
    select_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      select_state |= {2{select[i]}} & state[i];
      select_capacity |= {WP_W{select[i]}} & capacity[i];
      select_zone |= {ZONE_W{select[i]}} & zone[i];
      select_entry |= {5{first[i]}} & 5'(i);
    end
  end

  always_ff @(posedge clk) begin
    result_hit <= |match_q;
    result_entry <= select_entry;
    result_state <= select_state;
    result_capacity <= select_capacity;
    result_zone <= select_zone;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= match_valid && !lookup_flush && !map_write && !read_request;
  end

endmodule
