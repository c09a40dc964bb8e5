// Host ingress

module zae_host_ingress
  import zae_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // host descriptors
  input  logic                          host_cmd_valid,
  output logic                          host_cmd_ready,
  input  logic [ZONE_W-1:0]             host_cmd_zone,
  input  logic [TAG_W-1:0]              host_cmd_tag,
  input  logic [SECT_W-1:0]             host_cmd_sectors,

  // host data
  input  logic                          host_data_tvalid,
  output logic                          host_data_tready,
  input  logic [DATA_W-1:0]             host_data_tdata,
  input  logic                          host_data_tlast,

  // zone map lookup
  output logic                          lookup_valid,
  output logic [ZONE_W-1:0]             lookup_zone,
  output logic                          lookup_flush,
  input  logic                          result_valid,
  input  logic                          result_hit,
  input  logic [4:0]                    result_entry,
  input  logic [1:0]                    result_state,
  input  logic [WP_W-1:0]               result_capacity,

  // zone map writes
  output logic                          update_valid,
  output logic [4:0]                    update_entry,
  output logic [WP_W-1:0]               update_capacity,
  output logic                          update_finishing,
  output logic                          finish_valid,
  output logic [4:0]                    finish_entry,
  input  logic                          ring_valid,
  input  logic [1:0]                    ring_kind,
  output logic                          ring_allow,
  input  logic                          ring_finish,
  input  logic [4:0]                    ring_entry,

  // registers
  input  logic [CHANNELS-1:0]           offline,
  output logic [CHANNELS-1:0][6:0]      credits,
  output logic                          tlast_error,
  input  logic                          tlast_clear,

  // completion merge
  input  logic [CHANNELS-1:0]           credit_return,
  output logic                          error_valid,
  output logic [TAG_W-1:0]              error_tag,
  output logic [STATUS_W-1:0]           error_status,
  input  logic                          error_ready,

  // broadcast bus, registered by the first column stage
  output logic [CHANNELS-1:0]           bus_valid,
  output logic                          bus_finish,
  output logic                          bus_first,
  output logic                          bus_last,
  output logic [1:0]                    bus_slot,
  output logic [TAG_W-1:0]              bus_tag,
  output logic [SECT_W-1:0]             bus_sectors,
  output logic [DATA_W-1:0]             bus_data,

  // partition stop levels from the column stages
  input  logic [CHANNELS-1:0]           stop
);

  localparam int DEPTH = 4;
  localparam int BEATS_W = 15;
  localparam int CREDIT_W = $clog2(TRACKER_DEPTH + 1);

  localparam logic [1:0] APPEND = 2'd0;
  localparam logic [1:0] REJECT = 2'd1;
  localparam logic [1:0] FINISH = 2'd2;

  localparam logic [1:0] OPEN = 2'd1;

  localparam logic [1:0] MAP_OPEN = 2'd2;
  localparam logic [1:0] MAP_FINISH = 2'd3;

  // descriptor register
  logic                    cmd_ready_q;
  logic                    desc_valid;
  logic [ZONE_W-1:0]       desc_zone;
  logic [TAG_W-1:0]        desc_tag;
  logic [SECT_W-1:0]       desc_sectors;
  logic [BEATS_W-1:0]      desc_beats;
  logic                    desc_take;
  logic                    desc_valid_next;
  logic                    desc_clk;

  // decision
  logic [2:0]              result_channel;
  logic                    zero_sectors;
  logic                    invalid;
  logic                    closed;
  logic                    credit_ok;
  logic                    queue_room;
  logic                    decide;
  logic                    admit;

  logic                    map_change;
  logic                    ring_command;
  logic                    verdict_valid;
  logic                    verdict_unknown;
  logic                    verdict_closed;
  logic [4:0]              verdict_entry;
  logic [WP_W-1:0]         verdict_capacity;
  logic [SECT_W:0]         low_difference;
  logic                    high_zero;
  logic [WP_W-SECT_W-1:0]  high_less;
  logic                    verdict_finishing;

  logic                    decision_valid;
  logic                    decision_admit;
  logic [STATUS_W-1:0]     decision_status;
  logic [4:0]              decision_entry;
  logic [TAG_W-1:0]        decision_tag;
  logic [SECT_W-1:0]       decision_sectors;
  logic [BEATS_W-1:0]      decision_beats;
  logic [WP_W-1:0]         decision_capacity;
  logic                    decision_finishing;
  logic                    decision_zero;
  logic                    decision_clk;

  logic                    finish_pending;
  logic [4:0]              finish_pending_entry;

  // credits
  logic [CHANNELS-1:0][CREDIT_W-1:0] credit;
  logic [CHANNELS-1:0]     credit_take;

  // operation queue
  logic [DEPTH-1:0]             queue_valid;
  logic [DEPTH-1:0][1:0]        queue_kind;
  logic [DEPTH-1:0][4:0]        queue_entry;
  logic [DEPTH-1:0][TAG_W-1:0]  queue_tag;
  logic [DEPTH-1:0][SECT_W-1:0] queue_sectors;
  logic [DEPTH-1:0][BEATS_W-1:0] queue_beats;
  logic [DEPTH-1:0]             queue_one;
  logic [DEPTH-1:0]             queue_started;

  logic [DEPTH-1:0][1:0]        load_kind;
  logic [DEPTH-1:0][4:0]        load_entry;
  logic [DEPTH-1:0][TAG_W-1:0]  load_tag;
  logic [DEPTH-1:0][SECT_W-1:0] load_sectors;
  logic [DEPTH-1:0][BEATS_W-1:0] load_beats;
  logic [DEPTH-1:0]             load_one;
  logic [DEPTH-1:0]             load_started;

  logic [DEPTH-1:0]             next_valid;
  logic [1:0]                   next_take;
  logic [1:0]                   next_finish;
  logic [1:0]                   next_one;
  logic [DEPTH-1:0]             take;
  logic [DEPTH-1:0]             first_free;
  logic [DEPTH-1:0]             last_full;
  logic [DEPTH-1:0]             push_here;
  logic                         push_take;
  logic                         push_one;
  logic                         head_two;
  logic [DEPTH-1:0]             entry_load;
  logic [DEPTH-1:0]             entry_clk;

  logic                    push;
  logic [1:0]              push_kind;
  logic [4:0]              push_entry;
  logic [TAG_W-1:0]        push_tag;
  logic [SECT_W-1:0]       push_sectors;
  logic [BEATS_W-1:0]      push_beats;

  // data beats
  logic                    tready_q;
  logic                    beat_valid;
  logic [DATA_W-1:0]       beat_data;
  logic                    beat_last;
  logic [CHANNELS-1:0]     stop_q;
  logic                    finish_go;
  logic                    consume;
  logic                    pop;
  logic                    second;
  logic                    ok_head;
  logic                    ok_second;
  logic                    tready_next;
  logic                    tlast_error_q;

  // take descriptors into one register
  assign desc_take = host_cmd_valid && cmd_ready_q;
  assign desc_valid_next = (desc_valid && !decide) || desc_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      cmd_ready_q <= 1'b0;
    end else begin
      desc_valid <= desc_valid_next;
      cmd_ready_q <= !desc_valid_next;
    end
  end

  zae_clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (desc_take),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_zone <= host_cmd_zone;
    desc_tag <= host_cmd_tag;
    desc_sectors <= host_cmd_sectors;
  end

  assign host_cmd_ready = cmd_ready_q;

  // count the beats, ceil(513 n / 4) = 128 n + ceil(n / 4)
  always_ff @(posedge clk) begin
    desc_beats <= {desc_sectors, 7'd0} + BEATS_W'((BEATS_W'(desc_sectors) + BEATS_W'(3)) >> 2);
  end

  // look the descriptor up in every cycle until it is decided
  assign lookup_valid = desc_valid;
  assign lookup_zone = desc_zone;
  assign lookup_flush = decide;

  // Classify the lookup result one cycle ahead of the decision, so that the
  // decision only combines registered flags. A change of the map voids the
  // verdict like the lookup stages before it, except the finish sent to the
  // partition, which the zone map does not count either.
  assign map_change = update_valid || (ring_valid && ring_allow);

  always_ff @(posedge clk) begin
    if (!rst_n)
      verdict_valid <= 1'b0;
    else
      verdict_valid <= result_valid && desc_valid && !decide && !map_change;
  end

  // Subtract the count from the low byte of the capacity and take the borrow
  // from a decremented high part computed alongside, to keep the chain short.
  assign low_difference = {1'b1, result_capacity[SECT_W-1:0]} - {1'b0, desc_sectors};
  assign high_zero = (result_capacity[WP_W-1:SECT_W] == '0);
  assign high_less = result_capacity[WP_W-1:SECT_W] - 1'b1;

  // A hit whose entry reads IDLE at the result was FINISHING when it matched,
  // and its finish was sent in between.
  always_ff @(posedge clk) begin
    verdict_unknown <= (desc_sectors == '0) || !result_hit;
    verdict_closed <= (result_state != OPEN) || (high_zero && !low_difference[SECT_W]);
    verdict_entry <= result_entry;
    verdict_capacity <= {low_difference[SECT_W] ? result_capacity[WP_W-1:SECT_W] : high_less,
                         low_difference[SECT_W-1:0]};
    verdict_finishing <= high_zero && (result_capacity[SECT_W-1:0] == desc_sectors);
  end

  // Offline and credits are read when the decision is taken.
  assign result_channel = verdict_entry[4:2];
  assign zero_sectors = (desc_sectors == '0);
  assign invalid = verdict_unknown || offline[result_channel];
  assign closed = verdict_closed;
  assign credit_ok = (credit[result_channel] != '0);

  // A pending ring command, a decision still being applied or a finish still
  // to be queued holds the decision back, so the queue takes one push a cycle.
  assign decide = verdict_valid && desc_valid && !decision_valid && !finish_pending
                  && !ring_valid && queue_room && error_ready
                  && (invalid || closed || credit_ok);
  assign admit = !invalid && !closed;

  always_ff @(posedge clk) begin
    if (!rst_n)
      decision_valid <= 1'b0;
    else
      decision_valid <= decide;
  end

  zae_clock_gate u_decision_gate (
    .clk       (clk),
    .enable    (decide),
    .scan_en   (scan_en),
    .gated_clk (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decision_admit <= admit;
    decision_status <= invalid ? STATUS_INVALID : STATUS_CLOSED;
    decision_entry <= verdict_entry;
    decision_tag <= desc_tag;
    decision_sectors <= desc_sectors;
    decision_beats <= desc_beats;
    decision_capacity <= verdict_capacity;
    decision_finishing <= verdict_finishing;
    decision_zero <= zero_sectors;
  end

  // apply the decision
  assign update_valid = decision_valid && decision_admit;
  assign update_entry = decision_entry;
  assign update_capacity = decision_capacity;
  assign update_finishing = decision_finishing;

  assign error_valid = decision_valid && !decision_admit;
  assign error_tag = decision_tag;
  assign error_status = decision_status;

  // Queue the finish of a zone whose capacity an admission took to 0 in the
  // cycle after the admission, behind the append that closed it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      finish_pending <= 1'b0;
    else
      finish_pending <= update_valid && decision_finishing;
  end

  always_ff @(posedge clk) begin
    if (update_valid)
      finish_pending_entry <= decision_entry;
  end

  // Start each channel at TRACKER_DEPTH credits. An admitted append takes one
  // and each completion that the merge takes from the partition returns one.
  always_comb begin
    credit_take = '0;
    credit_take[decision_entry[4:2]] = update_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++)
        credit[c] <= CREDIT_W'(TRACKER_DEPTH);
    end else begin
      for (int c = 0; c < CHANNELS; c++)
        credit[c] <= credit[c] - CREDIT_W'(credit_take[c]) + CREDIT_W'(credit_return[c]);
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      credits[c] = 7'(credit[c]);
  end

  // select the queue push
  always_comb begin
    push = 1'b0;
    push_kind = FINISH;
    push_entry = ring_entry;
    push_tag = decision_tag;
    push_sectors = decision_sectors;
    push_beats = decision_beats;
    if (decision_valid) begin
      push = decision_admit || !decision_zero;
      push_kind = decision_admit ? APPEND : REJECT;
      push_entry = decision_entry;
    end else if (finish_pending) begin
      push = 1'b1;
      push_entry = finish_pending_entry;
    end else if (ring_finish) begin
      push = 1'b1;
    end
  end

  // port registers of the data stream
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= host_data_tvalid && tready_q;
  end

  always_ff @(posedge clk) begin
    beat_data <= host_data_tdata;
    beat_last <= host_data_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stop_q <= '0;
    else
      stop_q <= stop;
  end

  // Send a queued finish only in a cycle without a beat, and give every beat
  // to the operation at the head of the queue.
  assign finish_go = queue_valid[0] && (queue_kind[0] == FINISH) && !beat_valid;
  assign consume = beat_valid && queue_valid[0] && (queue_kind[0] != FINISH);
  assign pop = finish_go || (consume && queue_one[0]);

  // Flag, from registers only, which entries could take the next beat.
  always_comb begin
    for (int i = 0; i < DEPTH; i++)
      take[i] = queue_valid[i] && (queue_kind[i] != FINISH)
                && !((queue_kind[i] == APPEND) && stop_q[queue_entry[i][4:2]]);
  end

  assign push_take = (push_kind != FINISH) && !((push_kind == APPEND) && stop_q[push_entry[4:2]]);
  assign push_one = (push_beats == BEATS_W'(1));
  assign head_two = (queue_beats[0] == BEATS_W'(2));

  // A push goes behind the last valid entry, which moves down one place
  // when the head leaves in the same cycle.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = !queue_valid[i] && (i == 0 || queue_valid[(i + DEPTH - 1) % DEPTH]);
      last_full[i] = queue_valid[i] && (i == DEPTH - 1 || !queue_valid[(i + 1) % DEPTH]);
      push_here[i] = push && (pop ? last_full[i] : first_free[i]);
    end
  end

  assign queue_room = !queue_valid[DEPTH-2];

  // Hold OPEN and FINISH back while the queue is full, because a FINISH takes
  // a place. Zone and capacity writes take none.
  assign ring_command = (ring_kind == MAP_OPEN) || (ring_kind == MAP_FINISH);
  assign ring_allow = !decision_valid && !finish_pending && !(ring_command && queue_valid[DEPTH-1]);

  // Shift the queue. The load values cover only the cases in which an entry
  // is clocked.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_here[i]) begin
        load_kind[i] = push_kind;
        load_entry[i] = push_entry;
        load_tag[i] = push_tag;
        load_sectors[i] = push_sectors;
        load_beats[i] = push_beats;
        load_one[i] = push_one;
        load_started[i] = 1'b0;
      end else if (pop || i != 0) begin
        load_kind[i] = queue_kind[(i + 1) % DEPTH];
        load_entry[i] = queue_entry[(i + 1) % DEPTH];
        load_tag[i] = queue_tag[(i + 1) % DEPTH];
        load_sectors[i] = queue_sectors[(i + 1) % DEPTH];
        load_beats[i] = queue_beats[(i + 1) % DEPTH];
        load_one[i] = queue_one[(i + 1) % DEPTH];
        load_started[i] = queue_started[(i + 1) % DEPTH];
      end else begin
        load_kind[i] = queue_kind[i];
        load_entry[i] = queue_entry[i];
        load_tag[i] = queue_tag[i];
        load_sectors[i] = queue_sectors[i];
        load_beats[i] = queue_beats[i] - 1'b1;
        load_one[i] = head_two;
        load_started[i] = 1'b1;
      end
      entry_load[i] = pop || push_here[i] || (i == 0 && consume);
      if (push_here[i])
        next_valid[i] = 1'b1;
      else if (pop)
        next_valid[i] = (i < DEPTH - 1) && queue_valid[(i + 1) % DEPTH];
      else
        next_valid[i] = queue_valid[i];
    end
  end

  // view of the first two entries after this edge
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (push_here[i]) begin
        next_take[i] = push_take;
        next_finish[i] = (push_kind == FINISH);
        next_one[i] = push_one;
      end else if (pop) begin
        next_take[i] = take[i+1];
        next_finish[i] = queue_valid[i+1] && (queue_kind[i+1] == FINISH);
        next_one[i] = queue_one[i+1];
      end else begin
        next_take[i] = take[i];
        next_finish[i] = queue_valid[i] && (queue_kind[i] == FINISH);
        next_one[i] = (i == 0 && consume) ? head_two : queue_one[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_valid <= '0;
    else
      queue_valid <= next_valid;
  end

  // Gate each queue entry, which loads only on a shift, a push or a beat.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    zae_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    logic [1:0]         kind_q;
    logic [4:0]         entry_q;
    logic [TAG_W-1:0]   tag_q;
    logic [SECT_W-1:0]  sectors_q;
    logic [BEATS_W-1:0] beats_q;
    logic               one_q;
    logic               started_q;

    always_ff @(posedge entry_clk[i]) begin
      kind_q <= load_kind[i];
      entry_q <= load_entry[i];
      tag_q <= load_tag[i];
      sectors_q <= load_sectors[i];
      beats_q <= load_beats[i];
      one_q <= load_one[i];
      started_q <= load_started[i];
    end

    assign queue_kind[i] = kind_q;
    assign queue_entry[i] = entry_q;
    assign queue_tag[i] = tag_q;
    assign queue_sectors[i] = sectors_q;
    assign queue_beats[i] = beats_q;
    assign queue_one[i] = one_q;
    assign queue_started[i] = started_q;
  end

  // Predict tready one cycle ahead. A beat accepted in this cycle is assumed
  // to take the head, so the next beat may belong to the head or, after its
  // last beat, to the second entry, and both must be able to take it. With
  // no beat in flight, a finish at the head goes first and the beat belongs
  // to the entry behind it.
  assign second = tready_q ? next_one[0] : next_finish[0];
  assign ok_head = next_take[0];
  assign ok_second = second ? next_take[1] : ok_head;
  assign tready_next = ok_second && (ok_head || !tready_q);

  always_ff @(posedge clk) begin
    if (!rst_n)
      tready_q <= 1'b0;
    else
      tready_q <= tready_next;
  end

  assign host_data_tready = tready_q;

  // drive the broadcast bus
  always_comb begin
    bus_valid = '0;
    bus_valid[queue_entry[0][4:2]] = finish_go || (consume && queue_kind[0] == APPEND);
  end

  assign bus_finish = finish_go;
  assign bus_first = consume && !queue_started[0];
  assign bus_last = consume && queue_one[0];
  assign bus_slot = queue_entry[0][1:0];
  assign bus_tag = queue_tag[0];
  assign bus_sectors = queue_sectors[0];
  assign bus_data = beat_data;

  assign finish_valid = finish_go;
  assign finish_entry = queue_entry[0];

  // flag a tlast that disagrees with the beat count
  always_ff @(posedge clk) begin
    if (!rst_n)
      tlast_error_q <= 1'b0;
    else if (consume && (beat_last != queue_one[0]))
      tlast_error_q <= 1'b1;
    else if (tlast_clear)
      tlast_error_q <= 1'b0;
  end

  assign tlast_error = tlast_error_q;

endmodule
