// Zone state

module zae_zone_state
  import zae_pkg::*;
(
  input  logic                  clk,
  input  logic                  core_rst_n,

  // operation from the ingress
  input  logic                  in_valid,
  input  logic                  in_finish,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [1:0]            in_slot,
  input  logic [TAG_W-1:0]      in_tag,
  input  logic [SECT_W-1:0]     in_sectors,

  // chunk to queue and slot contents from the aligner
  input  logic                  push_valid,
  input  logic [1:0]            push_slot,
  input  logic [2:0]            push_chunk,
  input  logic [6:0]            push_words,
  input  logic [SLOTS-1:0]      slot_filling,
  input  logic [SLOTS-1:0]      slot_residue,
  input  logic [SLOTS-1:0]      slot_take_soon,

  // free list and flush queue
  input  logic [3:0]            free_count,
  output logic                  fq_push,
  output logic [2:0]            fq_chunk,
  output logic [1:0]            fq_slot,
  output logic [CHUNK_OFF_W-1:0] fq_offset,
  output logic [6:0]            fq_words,
  input  logic                  werr_valid,
  input  logic [1:0]            werr_slot,

  // tracker allocation
  output logic                  alloc_valid,
  output logic [TAG_W-1:0]      alloc_tag,
  output logic [1:0]            alloc_slot,
  output logic [WP_W-1:0]       alloc_offset,
  output logic [UNIT_W-1:0]     alloc_last_unit,
  output logic [SLOTS-1:0]      zone_error,

  // ring node
  output logic [SLOTS-1:0]      zone_open,
  output logic [SLOTS-1:0]      zone_finished,
  output logic [SLOTS*WP_W-1:0] zone_wp,
  output logic [SLOTS-1:0]      front_busy,
  input  logic                  open_valid,
  input  logic [1:0]            open_slot,

  // broadcast stop
  output logic                  bc_stop
);

  // Stop rule. In cycle d the stop register reads free_count, which counts
  // the takes of every operation that left the port register before cycle d,
  // and the slot words, which are as recent. bc_stop is high at the pin from
  // cycle d+1 and the top may send beats up to cycle d+13, so the operations
  // at the pin in cycles d-1 to d+13, 15 at most, have takes not yet counted.
  // A slot takes a chunk when it completes word 0, by a beat or by a finish
  // with residue, and then needs 64 more words before its next take. So only
  // a slot at word 0, or at word 48 or later, can take a chunk while the stop
  // holds, and only once, even if a Zone Finish comes after the 15
  // operations. bc_stop rises when free_count is below the number of those
  // slots (likely_takes). That number rises by one a cycle at most, when a
  // slot reaches word 48, and such a slot is still short of word 0 after 15
  // operations, so it takes nothing. Closed slots are counted too, so an open
  // needs no rule of its own. A slot holds one filling chunk at most, so with
  // no chunk queued or in flight free_count is at least 4 and the stop stays
  // low: it holds only while chunks will come back.

  // Cycles that a slot stays busy after its last operation leaves the port
  // register. front_busy then holds through cycle 7 after the pin, while the
  // flush queue push comes in cycle 4 and the flush reader shows the slot
  // busy from cycle 5. An append's tracker entry is allocated in cycle 5 after
  // its first beat, while it still streams.
  localparam int HOLD_CYCLES = 5;

  logic [WP_W-1:0]        write_pointer [SLOTS];
  logic [CHUNK_OFF_W-1:0] chunk_count [SLOTS];
  logic [SLOTS-1:0]       opened;
  logic [SLOTS-1:0]       finished;
  logic [SLOTS-1:0]       error;
  logic [SLOTS-1:0]       streaming;
  logic [2:0]             hold [SLOTS];

  logic [2:0]             likely_takes;
  logic [CHUNK_OFF_W-1:0] next_count;
  logic [CHUNK_OFF_W-1:0] push_offset;

  logic                   append_start;

  logic                   alloc1_valid;
  logic [TAG_W-1:0]       alloc1_tag;
  logic [1:0]             alloc1_slot;
  logic [WP_W-1:0]        alloc1_offset;
  logic [SECT_W-1:0]      alloc1_sectors;

  logic                   alloc2_valid;
  logic [TAG_W-1:0]       alloc2_tag;
  logic [1:0]             alloc2_slot;
  logic [WP_W-1:0]        alloc2_offset;
  logic [WP_W:0]          alloc2_end;
  logic [LANE_OFF_W-1:0]  end_lane;

  logic                   alloc3_valid;
  logic [TAG_W-1:0]       alloc3_tag;
  logic [1:0]             alloc3_slot;
  logic [WP_W-1:0]        alloc3_offset;
  logic [UNIT_W-1:0]      alloc3_end_unit;
  logic                   alloc3_on_boundary;

  // open, finish and write error flags
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      opened <= '0;
      finished <= '0;
      error <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (open_valid && open_slot == s[1:0]) begin
          opened[s] <= 1'b1;
          finished[s] <= 1'b0;
        end else if (in_valid && in_finish && in_slot == s[1:0]) begin
          opened[s] <= 1'b0;
          finished[s] <= 1'b1;
        end
        if (werr_valid && werr_slot == s[1:0]) begin
          error[s] <= 1'b1;
        end else if (open_valid && open_slot == s[1:0]) begin
          error[s] <= 1'b0;
        end
      end
    end
  end

  assign zone_open = opened;
  assign zone_finished = finished;
  assign zone_error = error;

  // read the write pointer on an append's first beat
  assign append_start = in_valid && in_first && !in_finish;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alloc1_valid <= 1'b0;
      alloc1_slot <= 2'd0;
    end else begin
      alloc1_valid <= append_start;
      alloc1_slot <= in_slot;
    end
  end

  always_ff @(posedge clk) begin
    alloc1_tag <= in_tag;
    alloc1_offset <= write_pointer[in_slot];
    alloc1_sectors <= in_sectors;
  end

  // add the sector count
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alloc2_valid <= 1'b0;
      alloc2_slot <= 2'd0;
    end else begin
      alloc2_valid <= alloc1_valid;
      alloc2_slot <= alloc1_slot;
    end
  end

  always_ff @(posedge clk) begin
    alloc2_tag <= alloc1_tag;
    alloc2_offset <= alloc1_offset;
    alloc2_end <= {1'b0, alloc1_offset} + {{(WP_W + 1 - SECT_W){1'b0}}, alloc1_sectors};
  end

  // advance the write pointer two cycles after the first beat
  // The next append to the same slot comes at least 129 beats later.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        write_pointer[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (open_valid && open_slot == s[1:0]) begin
          write_pointer[s] <= '0;
        end else if (alloc2_valid && alloc2_slot == s[1:0]) begin
          write_pointer[s] <= alloc2_end[WP_W-1:0];
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_wp
    assign zone_wp[s*WP_W +: WP_W] = write_pointer[s];
  end

  // find the unit of the append's last byte
  // The end lane is 513 times the end pointer. The last byte lies just below
  // it, in the unit below when the end lane starts a unit.
  assign end_lane = {alloc2_end, 9'd0} + {9'd0, alloc2_end};

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alloc3_valid <= 1'b0;
      alloc3_slot <= 2'd0;
    end else begin
      alloc3_valid <= alloc2_valid;
      alloc3_slot <= alloc2_slot;
    end
  end

  always_ff @(posedge clk) begin
    alloc3_tag <= alloc2_tag;
    alloc3_offset <= alloc2_offset;
    alloc3_end_unit <= end_lane[27:13];
    alloc3_on_boundary <= end_lane[12:0] == 13'd0;
  end

  // allocate the tracker entry
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      alloc_valid <= 1'b0;
      alloc_slot <= 2'd0;
    end else begin
      alloc_valid <= alloc3_valid;
      alloc_slot <= alloc3_slot;
    end
  end

  always_ff @(posedge clk) begin
    alloc_tag <= alloc3_tag;
    alloc_offset <= alloc3_offset;
    alloc_last_unit <= alloc3_end_unit - {{(UNIT_W - 1){1'b0}}, alloc3_on_boundary};
  end

  // queue the chunk with its zone offset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fq_push <= 1'b0;
    end else begin
      fq_push <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    fq_chunk <= push_chunk;
    fq_slot <= push_slot;
    fq_words <= push_words;
    fq_offset <= push_offset;
  end

  // count the chunks of each zone one cycle after the push
  // A finish can push right after a full chunk of its slot, so the count
  // bypasses the update that is still on its way.
  assign next_count = fq_offset + 1'b1;
  assign push_offset = fq_push && fq_slot == push_slot ? next_count : chunk_count[push_slot];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (open_valid && open_slot == s[1:0]) begin
        chunk_count[s] <= '0;
      end else if (fq_push && fq_slot == s[1:0]) begin
        chunk_count[s] <= next_count;
      end
    end
  end

  // track appends that are streaming
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      streaming <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (in_valid && !in_finish && in_slot == s[1:0]) begin
          if (in_last) begin
            streaming[s] <= 1'b0;
          end else if (in_first) begin
            streaming[s] <= 1'b1;
          end
        end
      end
    end
  end

  // hold a slot busy while its operations are in the pipeline
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        hold[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (in_valid && in_slot == s[1:0]) begin
          hold[s] <= 3'(HOLD_CYCLES);
        end else if (hold[s] != '0) begin
          hold[s] <= hold[s] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      front_busy <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        front_busy[s] <= slot_filling[s] || slot_residue[s] || streaming[s] || hold[s] != '0;
      end
    end
  end

  // count the slots that may take a chunk soon
  always_comb begin
    likely_takes = '0;
    for (int s = 0; s < SLOTS; s++) begin
      likely_takes = likely_takes + {2'd0, slot_take_soon[s]};
    end
  end

  // stop the broadcast when free chunks run low
  // bc_stop stays high in reset, so no beat arrives before the logic is ready.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      bc_stop <= 1'b1;
    end else begin
      bc_stop <= free_count < {1'b0, likely_takes};
    end
  end

endmodule
