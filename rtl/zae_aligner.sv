// Pack-and-split aligner

module zae_aligner
  import zae_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // operation from the ingress
  input  logic              in_valid,
  input  logic              in_finish,
  input  logic [1:0]        in_slot,
  input  logic [2:0]        in_lanes,
  input  logic [DATA_W-1:0] in_data,

  // free list
  input  logic [2:0]        free_chunk,
  output logic              chunk_take,

  // page bank writes
  output logic              wr_pre_valid,
  output logic              wr_pre_bank,
  output logic              wr_valid,
  output logic [8:0]        wr_addr,
  output logic [DATA_W-1:0] wr_data,

  // chunk to queue, one cycle ahead of the flush queue
  output logic              push_valid,
  output logic [1:0]        push_slot,
  output logic [2:0]        push_chunk,
  output logic [6:0]        push_words,

  // per slot: filling chunk, residue lanes, chunk take within 17 operations
  output logic [SLOTS-1:0]  slot_filling,
  output logic [SLOTS-1:0]  slot_residue,
  output logic [SLOTS-1:0]  slot_take_soon
);

  localparam int LANE_W = 64;

  // slot state: word in the chunk, lanes waiting, current chunk
  logic [5:0]        word [SLOTS];
  logic [1:0]        lanes [SLOTS];
  logic [2:0]        chunk [SLOTS];
  logic [3*LANE_W-1:0] residue [SLOTS];

  // stage A terms per slot
  logic [SLOTS-1:0]  selected;
  logic [2:0]        lane_sum [SLOTS];
  logic [SLOTS-1:0]  complete;
  logic [SLOTS-1:0]  starts;
  logic [SLOTS-1:0]  pushes;
  logic [5:0]        next_word [SLOTS];

  // stage A selected terms
  logic              sel_complete;
  logic              sel_start;
  logic              sel_push;
  logic [5:0]        sel_word;
  logic [1:0]        sel_lanes;
  logic [2:0]        sel_chunk;

  // stage A register
  logic              a_valid;
  logic              a_finish;
  logic [1:0]        a_slot;
  logic [3:0]        a_source [4];
  logic              a_write;
  logic              a_push;
  logic [8:0]        a_address;
  logic [SLOTS-1:0]  a_select;
  logic [2:0]        a_keep;
  logic [5:0]        a_word;
  logic              a_pad;
  logic [DATA_W-1:0] a_data;
  logic              a_data_clk;

  // stage B register
  logic              b_finish;
  logic [1:0]        b_slot;
  logic              b_write;
  logic              b_push;
  logic [8:0]        b_address;
  logic [SLOTS-1:0]  b_select;
  logic [2:0]        b_keep;
  logic [6:0]        b_words;
  logic [DATA_W-1:0] b_data;
  logic [DATA_W-1:0] rotated;
  logic              b_data_clk;

  // merge terms
  logic [3*LANE_W-1:0] old_residue;
  logic [DATA_W-1:0]   merged;
  logic [3*LANE_W-1:0] new_residue;
  logic [SLOTS-1:0]    residue_enable;
  logic [SLOTS-1:0]    residue_clk;
  logic                write_data_clk;

  // compute every slot's next state in parallel
  // Each slot adds the beat's lanes to its own offset, so the slot select
  // stays off the recurrence and only picks the stage A results.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      selected[s] = in_valid && in_slot == s[1:0];
      lane_sum[s] = {1'b0, lanes[s]} + in_lanes;
      next_word[s] = word[s] + {5'd0, lane_sum[s][2]};
      if (in_finish) begin
        complete[s] = lanes[s] != 2'd0;
        pushes[s] = complete[s] || word[s] != 6'd0;
      end else begin
        complete[s] = lane_sum[s][2];
        pushes[s] = complete[s] && word[s] == 6'd63;
      end
      starts[s] = complete[s] && word[s] == 6'd0;
    end
  end

  // update the slot offsets
  // A finish closes the slot, so its offset starts again at 0.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        word[s] <= 6'd0;
        lanes[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (selected[s] && in_finish) begin
          word[s] <= 6'd0;
          lanes[s] <= 2'd0;
        end else if (selected[s]) begin
          word[s] <= next_word[s];
          lanes[s] <= lane_sum[s][1:0];
        end
      end
    end
  end

  // take the free list head when a slot starts a chunk
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        chunk[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (selected[s] && starts[s]) begin
          chunk[s] <= free_chunk;
        end
      end
    end
  end

  assign chunk_take = |(selected & starts);

  // select the operation's slot
  always_comb begin
    sel_complete = complete[in_slot];
    sel_start = starts[in_slot];
    sel_push = pushes[in_slot];
    sel_word = word[in_slot];
    sel_lanes = lanes[in_slot];
    sel_chunk = sel_start ? free_chunk : chunk[in_slot];
  end

  // stage A register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      a_valid <= 1'b0;
      a_finish <= 1'b0;
      a_slot <= 2'd0;
      a_write <= 1'b0;
      a_push <= 1'b0;
      a_address <= 9'd0;
      a_select <= '0;
    end else begin
      a_valid <= in_valid;
      a_finish <= in_finish;
      a_slot <= in_slot;
      a_write <= in_valid && sel_complete;
      a_push <= in_valid && sel_push;
      a_address <= {sel_chunk, sel_word};
      a_select <= selected;
    end
  end

  // keep the residue lanes below the offset and the word of a finish
  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      a_keep[p] <= sel_lanes > 2'(p);
    end
    a_word <= sel_word;
    a_pad <= sel_lanes != 2'd0;
  end

  zae_clock_gate u_a_data_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (a_data_clk)
  );

  always_ff @(posedge a_data_clk) begin
    a_data <= in_data;
  end

  // rotate the beat to its lane offset
  // Word lane p takes beat lane q when q + offset is p mod 4. The selects are
  // decoded one-hot in stage A, and a finish selects nothing, so it rotates in
  // zeros for the padding.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        a_source[p][q] <= !in_finish && 2'(p - q) == sel_lanes;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rotated[p*LANE_W +: LANE_W] = '0;
      for (int q = 0; q < 4; q++) begin
        rotated[p*LANE_W +: LANE_W] = rotated[p*LANE_W +: LANE_W] | ({LANE_W{a_source[p][q]}} & a_data[q*LANE_W +: LANE_W]);
      end
    end
  end

  // stage B register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      b_finish <= 1'b0;
      b_slot <= 2'd0;
      b_write <= 1'b0;
      b_push <= 1'b0;
      b_address <= 9'd0;
      b_select <= '0;
    end else begin
      b_finish <= a_finish;
      b_slot <= a_slot;
      b_write <= a_write;
      b_push <= a_push;
      b_address <= a_address;
      b_select <= a_select;
    end
  end

  // count the words of a pushed chunk
  // A full chunk has 64, a finish the words before its own and its padded word.
  always_ff @(posedge clk) begin
    b_keep <= a_keep;
    if (a_finish) begin
      b_words <= {1'b0, a_word} + {6'd0, a_pad};
    end else begin
      b_words <= 7'd64;
    end
  end

  zae_clock_gate u_b_data_gate (
    .clk       (clk),
    .enable    (a_valid),
    .scan_en   (scan_en),
    .gated_clk (b_data_clk)
  );

  always_ff @(posedge b_data_clk) begin
    b_data <= rotated;
  end

  // announce the write to the page banks
  assign wr_pre_valid = b_write;
  assign wr_pre_bank = b_address[0];

  // hand the chunk push to the zone state
  assign push_valid = b_push;
  assign push_slot = b_slot;
  assign push_chunk = b_address[8:6];
  assign push_words = b_words;

  // merge the slot's residue below its lane offset
  // The slot and the kept lanes come one-hot from stage A, so their wide
  // fanout starts at a register.
  always_comb begin
    old_residue = '0;
    for (int s = 0; s < SLOTS; s++) begin
      old_residue = old_residue | ({3*LANE_W{b_select[s]}} & residue[s]);
    end
    for (int p = 0; p < 3; p++) begin
      merged[p*LANE_W +: LANE_W] = b_keep[p] ? old_residue[p*LANE_W +: LANE_W] : b_data[p*LANE_W +: LANE_W];
    end
    merged[3*LANE_W +: LANE_W] = b_data[3*LANE_W +: LANE_W];
  end

  // keep the lanes past a completed word, or the merged lanes
  assign new_residue = b_write ? b_data[3*LANE_W-1:0] : merged[3*LANE_W-1:0];

  for (genvar s = 0; s < SLOTS; s++) begin : g_residue
    assign residue_enable[s] = b_select[s] && !b_finish;

    zae_clock_gate u_residue_gate (
      .clk       (clk),
      .enable    (residue_enable[s]),
      .scan_en   (scan_en),
      .gated_clk (residue_clk[s])
    );

    logic [3*LANE_W-1:0] lanes_held;

    always_ff @(posedge residue_clk[s]) begin
      lanes_held <= new_residue;
    end

    assign residue[s] = lanes_held;
  end

  // bank write register
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wr_valid <= 1'b0;
      wr_addr <= 9'd0;
    end else begin
      wr_valid <= b_write;
      wr_addr <= b_address;
    end
  end

  zae_clock_gate u_write_data_gate (
    .clk       (clk),
    .enable    (b_write),
    .scan_en   (scan_en),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    wr_data <= merged;
  end

  // report what each slot holds
  // A slot at word 48 or later can fill its chunk and take the next one
  // within 17 operations, and so can a slot at word 0.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_filling[s] = word[s] != 6'd0;
      slot_residue[s] = lanes[s] != 2'd0;
      slot_take_soon[s] = word[s] == 6'd0 || word[s] >= 6'd48;
    end
  end

endmodule
