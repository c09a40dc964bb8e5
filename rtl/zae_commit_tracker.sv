// Commit tracker

module zae_commit_tracker
  import zae_pkg::*;
#(
  parameter int DEPTH = TRACKER_DEPTH
) (
  input  logic                clk,
  input  logic                core_rst_n,
  input  logic                scan_en,

  // allocation from the zone state
  input  logic                alloc_valid,
  input  logic [TAG_W-1:0]    alloc_tag,
  input  logic [1:0]          alloc_slot,
  input  logic [WP_W-1:0]     alloc_offset,
  input  logic [UNIT_W-1:0]   alloc_last_unit,
  input  logic [SLOTS-1:0]    zone_error,

  // program-complete events from the partition pins
  input  logic                ev_valid,
  input  logic [1:0]          ev_slot,
  input  logic [UNIT_W-1:0]   ev_unit,

  // completions to the partition pins
  output logic                cpl_valid,
  output logic [TAG_W-1:0]    cpl_tag,
  output logic [WP_W-1:0]     cpl_offset,
  output logic [STATUS_W-1:0] cpl_status,
  input  logic                cpl_ready,

  // tracker status
  output logic [5:0]          trk_count,
  output logic                trk_full,
  output logic                trk_head_valid,
  output logic [1:0]          trk_head_slot,
  output logic [SLOTS-1:0]    trk_busy
);

  localparam int INDEX_W = $clog2(DEPTH);

  // port and input registers
  logic                ev_valid_q;
  logic [1:0]          ev_slot_q;
  logic [UNIT_W-1:0]   ev_unit_q;
  logic                cpl_ready_q;
  logic [SLOTS-1:0]    zone_error_q;
  logic                alloc_valid_q;
  logic [TAG_W-1:0]    alloc_tag_q;
  logic [1:0]          alloc_slot_q;
  logic [WP_W-1:0]     alloc_offset_q;
  logic [UNIT_W-1:0]   alloc_last_q;

  // entries
  logic [DEPTH-1:0]    entry_valid;
  logic [DEPTH-1:0]    entry_done;
  logic [DEPTH-1:0]    entry_error;
  logic [1:0]          entry_slot [DEPTH];
  logic [UNIT_W-1:0]   entry_need [DEPTH];
  logic [TAG_W-1:0]    entry_tag [DEPTH];
  logic [WP_W-1:0]     entry_offset [DEPTH];
  logic [INDEX_W-1:0]  entry_next [DEPTH];

  // per-slot lists in allocation order
  logic [SLOTS-1:0]    list_nonempty;
  logic [INDEX_W-1:0]  list_head [SLOTS];
  logic [INDEX_W-1:0]  list_tail [SLOTS];

  // select stage
  logic                select_valid;
  logic [INDEX_W-1:0]  select_index;
  logic [1:0]          select_slot;
  logic [1:0]          arbiter_last;

  // slots of the waiting entries, oldest first
  logic [1:0]          age_slot [DEPTH];
  logic [DEPTH-1:0]    age_fill;
  logic                age_pop_valid;
  logic [1:0]          age_pop_slot;

  logic [5:0]          entry_count;
  logic                entry_full;

  // the output takes the selected entry when cpl_ready was high two cycles ago
  logic                send;

  assign send = select_valid && cpl_ready_q;

  // register the ports and the allocation
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ev_valid_q <= 1'b0;
      cpl_ready_q <= 1'b0;
      zone_error_q <= '0;
      alloc_valid_q <= 1'b0;
    end else begin
      ev_valid_q <= ev_valid;
      cpl_ready_q <= cpl_ready;
      zone_error_q <= zone_error;
      alloc_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev_slot_q <= ev_slot;
    ev_unit_q <= ev_unit;
    alloc_tag_q <= alloc_tag;
    alloc_slot_q <= alloc_slot;
    alloc_offset_q <= alloc_offset;
    alloc_last_q <= alloc_last_unit;
  end

  // needed unit 3*floor(v/3)+2, as v plus 2 minus v mod 3
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] residue_mod3(input logic [UNIT_W-1:0] value);
    logic [15:0] padded;
    logic [1:0]  part [8];
    padded = 16'(value);
    for (int i = 0; i < 8; i++) begin
      part[i] = (padded[2*i +: 2] == 2'd3) ? 2'd0 : padded[2*i +: 2];
    end
    for (int i = 0; i < 4; i++) begin
      part[i] = add_mod3(part[2*i], part[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      part[i] = add_mod3(part[2*i], part[2*i+1]);
    end
    return add_mod3(part[0], part[1]);
  endfunction

  logic [1:0]        alloc_residue;
  logic [UNIT_W-1:0] alloc_need;

  always_comb begin
    alloc_residue = residue_mod3(alloc_last_q);
    case (alloc_residue)
      2'd0:    alloc_need = alloc_last_q + UNIT_W'(2);
      2'd1:    alloc_need = alloc_last_q + UNIT_W'(1);
      default: alloc_need = alloc_last_q;
    endcase
  end

  // prefix OR in log depth, bit i covering bits i and below
  function automatic logic [DEPTH-1:0] prefix_or(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] result;
    result = bits;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // Pick the lowest free entry one cycle ahead. An entry released at this edge
  // is left out until the next cycle, which is safe because its credit returns
  // through the top many cycles later.
  logic [DEPTH-1:0]   free_onehot;
  logic [INDEX_W-1:0] free_index;
  logic [DEPTH-1:0]   alloc_write;
  logic [DEPTH-1:0]   release_write;
  logic [DEPTH-1:0]   free_next;
  logic [DEPTH-1:0]   free_onehot_next;
  logic [INDEX_W-1:0] free_index_next;

  always_comb begin
    alloc_write = alloc_valid_q ? free_onehot : '0;
    for (int i = 0; i < DEPTH; i++) begin
      release_write[i] = send && select_index == INDEX_W'(i);
    end
    free_next = ~(entry_valid | alloc_write);
    free_onehot_next = free_next & ~(prefix_or(free_next) << 1);
    free_index_next = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (free_onehot_next[i]) begin
        free_index_next = free_index_next | INDEX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      free_onehot <= DEPTH'(1);
      free_index <= '0;
    end else begin
      free_onehot <= free_onehot_next;
      free_index <= free_index_next;
    end
  end

  // compare the registered event and the zone errors with every entry
  logic [DEPTH-1:0] event_hit;
  logic [DEPTH-1:0] error_hit;
  logic [DEPTH-1:0] entry_slot_error;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_slot_error[i] = zone_error_q[entry_slot[i]];
      event_hit[i] = ev_valid_q &&
                     entry_valid[i] &&
                     !entry_done[i] &&
                     entry_slot[i] == ev_slot_q &&
                     entry_need[i] <= ev_unit_q;
      error_hit[i] = entry_valid[i] && !entry_done[i] && entry_slot_error[i];
    end
  end

  // select a done head, round robin over the slots
  logic [SLOTS-1:0]   head_ready;
  logic [INDEX_W-1:0] head_next [SLOTS];
  logic               select_load;
  logic               picked;
  logic [1:0]         pick;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      head_ready[s] = list_nonempty[s] && entry_done[list_head[s]];
      head_next[s] = entry_next[list_head[s]];
    end

    select_load = !select_valid || cpl_ready_q;
    picked = 1'b0;
    pick = '0;
    for (int k = SLOTS; k >= 1; k--) begin
      if (head_ready[2'(arbiter_last + 2'(k))]) begin
        picked = select_load;
        pick = 2'(arbiter_last + 2'(k));
      end
    end
  end

  // store each new entry through its own clock gate
  logic [DEPTH-1:0] entry_clk;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [1:0]        slot_q;
    logic [UNIT_W-1:0] need_q;
    logic [TAG_W-1:0]  tag_q;
    logic [WP_W-1:0]   offset_q;

    zae_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (alloc_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      slot_q <= alloc_slot_q;
      need_q <= alloc_need;
      tag_q <= alloc_tag_q;
      offset_q <= alloc_offset_q;
    end

    assign entry_slot[i] = slot_q;
    assign entry_need[i] = need_q;
    assign entry_tag[i] = tag_q;
    assign entry_offset[i] = offset_q;
  end

  // update valid, done and status of every entry
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
      entry_done <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (alloc_write[i]) begin
          entry_valid[i] <= 1'b1;
          entry_done[i] <= 1'b0;
        end else begin
          if (release_write[i]) begin
            entry_valid[i] <= 1'b0;
          end
          if (event_hit[i] || error_hit[i]) begin
            entry_done[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (event_hit[i] || error_hit[i]) begin
        entry_error[i] <= entry_slot_error[i];
      end
    end
  end

  // link a new entry behind its slot's tail
  logic append_link;

  assign append_link = alloc_valid_q && list_nonempty[alloc_slot_q];

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (append_link && list_tail[alloc_slot_q] == INDEX_W'(i)) begin
        entry_next[i] <= free_index;
      end
    end
  end

  // pop the picked head and append the new entry
  logic [SLOTS-1:0] list_pop;
  logic [SLOTS-1:0] list_push;
  logic [SLOTS-1:0] list_last;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      list_pop[s] = picked && pick == 2'(s);
      list_push[s] = alloc_valid_q && alloc_slot_q == 2'(s);
      list_last[s] = list_head[s] == list_tail[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      list_nonempty <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        list_head[s] <= '0;
        list_tail[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        // a pop of the last entry in the cycle of a push leaves the new entry as head
        if (list_push[s] && (!list_nonempty[s] || (list_pop[s] && list_last[s]))) begin
          list_head[s] <= free_index;
        end else if (list_pop[s]) begin
          list_head[s] <= head_next[s];
        end

        if (list_push[s]) begin
          list_tail[s] <= free_index;
        end

        list_nonempty[s] <= list_push[s] || (list_nonempty[s] && !(list_pop[s] && list_last[s]));
      end
    end
  end

  // hold the selected entry until the output can take it
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      select_valid <= 1'b0;
      select_index <= '0;
      select_slot <= '0;
      arbiter_last <= '0;
    end else if (select_load) begin
      select_valid <= picked;
      if (picked) begin
        select_index <= list_head[pick];
        select_slot <= pick;
        arbiter_last <= pick;
      end
    end
  end

  // send the selected entry
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      cpl_tag <= entry_tag[select_index];
      cpl_offset <= entry_offset[select_index];
      cpl_status <= entry_error[select_index] ? STATUS_WRITE_ERROR : STATUS_OK;
    end
  end

  // count entries
  logic [5:0] count_next;

  assign count_next = entry_count + 6'(alloc_valid_q) - 6'(send);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_count <= '0;
      entry_full <= 1'b0;
    end else begin
      entry_count <= count_next;
      entry_full <= count_next == 6'(DEPTH);
    end
  end

  // remove a popped slot from the age queue one cycle late
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      age_pop_valid <= 1'b0;
      age_pop_slot <= '0;
    end else begin
      age_pop_valid <= picked;
      age_pop_slot <= pick;
    end
  end

  // age_fill marks the occupied positions as a thermometer
  logic [DEPTH-1:0] age_match;
  logic [DEPTH-1:0] age_shift;
  logic [DEPTH-1:0] age_push;
  logic [DEPTH-1:0] age_fill_removed;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      age_match[i] = age_fill[i] && age_slot[i] == age_pop_slot;
    end
    age_shift = age_pop_valid ? prefix_or(age_match) : '0;
    age_fill_removed = age_pop_valid ? age_fill >> 1 : age_fill;
    age_push = alloc_valid_q ? age_fill_removed ^ {age_fill_removed[DEPTH-2:0], 1'b1} : '0;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (age_push[i]) begin
        age_slot[i] <= alloc_slot_q;
      end else if (age_shift[i] && i + 1 < DEPTH) begin
        age_slot[i] <= age_slot[(i + 1) % DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      age_fill <= '0;
    end else begin
      age_fill <= age_fill_removed | age_push;
    end
  end

  // drive the status
  always_comb begin
    trk_count = entry_count;
    trk_full = entry_full;
    trk_head_valid = age_fill[0];
    trk_head_slot = trk_head_valid ? age_slot[0] : 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      trk_busy[s] = list_nonempty[s] ||
                    (select_valid && select_slot == 2'(s)) ||
                    (alloc_valid_q && alloc_slot_q == 2'(s));
    end
  end

endmodule
