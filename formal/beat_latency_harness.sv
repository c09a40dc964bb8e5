// Beat latency proof harness

module beat_latency_harness
  import zae_pkg::*;
#(
  // register stages added in front of the partition port, to show the check fails
  parameter int EXTRA_STAGES = 0,
  // 1 to follow one watched operation to its write, at its address
  parameter bit CHECK_WATCH = 1'b1,
  // 1 to check the watched write at exactly the fourth edge, as the units page states
  parameter bit CHECK_EXACT = 1'b1,
  // 1 to check in every cycle that the banks write what the port took four cycles before
  parameter bit CHECK_SCHEDULE = 1'b0,
  // 1 to check the lanes of each written word, which needs the clocked wrapper
  parameter bit CHECK_DATA = 1'b0
) (
  input  logic              clk,

  // broadcast choices
  input  logic              bc_valid,
  input  logic              bc_finish,
  input  logic              bc_first,
  input  logic              bc_last,
  input  logic [1:0]        bc_slot,
  input  logic [SECT_W-1:0] bc_sectors,
  input  logic [DATA_W-1:0] bc_data,

  // free list and watch choices
  input  logic [2:0]        free_chunk,
  input  logic              watch
);

  localparam int LIMIT = 6;
  localparam int LATENCY = 4;
  localparam int LANE_W = 64;

  logic started = 1'b0;
  logic core_rst_n;

  // hold reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign core_rst_n = started;

  // Broadcast: appends stream their beats from first to last without being
  // interleaved, and a Zone Finish of another slot may come between them.
  logic       streaming;
  logic [1:0] stream_slot;
  logic       data_beat;
  logic       finish_op;

  assign data_beat = core_rst_n && bc_valid && !bc_finish;
  assign finish_op = core_rst_n && bc_valid && bc_finish;

  append_order: assume property (@(posedge clk)
    !data_beat || (streaming ? (!bc_first && bc_slot == stream_slot) : bc_first));
  // An append of n sectors has ceil(513 n / 4) beats, so never fewer than two.
  sector_count: assume property (@(posedge clk)
    !(data_beat && bc_first) || (bc_sectors != '0 && !bc_last));
  finish_apart: assume property (@(posedge clk)
    !(finish_op && streaming && bc_slot == stream_slot));

  // model each slot's offset from the interface rules
  logic [1:0] tail_lanes;
  logic [2:0] beat_lanes;
  logic [SLOTS-1:0][1:0] model_lanes;
  logic [SLOTS-1:0][5:0] model_word;
  logic [SLOTS-1:0][2:0] model_chunk;
  logic [2:0] lane_sum;
  logic       completes;
  logic       starts;
  logic [1:0] offset;
  logic [EXTRA_STAGES:0]      start_line;
  logic [EXTRA_STAGES:0][1:0] start_slot_line;
  logic [SLOTS-1:0]           has_chunk;

  always_comb begin
    if (bc_last) begin
      beat_lanes = (tail_lanes == 2'd0) ? 3'd4 : {1'b0, tail_lanes};
    end else begin
      beat_lanes = 3'd4;
    end
    offset = model_lanes[bc_slot];
    lane_sum = {1'b0, offset} + beat_lanes;
    completes = data_beat ? lane_sum[2] : (finish_op && offset != 2'd0);
    starts = completes && model_word[bc_slot] == 6'd0;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      streaming <= 1'b0;
      stream_slot <= 2'd0;
      tail_lanes <= 2'd0;
      start_line <= '0;
      start_slot_line <= '0;
      has_chunk <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        model_lanes[s] <= 2'd0;
        model_word[s] <= 6'd0;
        model_chunk[s] <= 3'd0;
      end
    end else begin
      if (data_beat) begin
        streaming <= !bc_last;
        stream_slot <= bc_slot;
        if (bc_first) begin
          tail_lanes <= bc_sectors[1:0];
        end
        model_lanes[bc_slot] <= lane_sum[1:0];
        if (completes) begin
          model_word[bc_slot] <= model_word[bc_slot] + 6'd1;
        end
      end
      if (finish_op) begin
        model_lanes[bc_slot] <= 2'd0;
        model_word[bc_slot] <= 6'd0;
      end

      // A slot that starts a chunk takes the free list head in the cycle in
      // which the ingress holds its operation.
      start_line <= {start_line, starts};
      start_slot_line <= {start_slot_line, bc_slot};
      if (start_line[EXTRA_STAGES]) begin
        model_chunk[start_slot_line[EXTRA_STAGES]] <= free_chunk;
        has_chunk[start_slot_line[EXTRA_STAGES]] <= 1'b1;
      end
    end
  end

  // A chunk that a slot fills, or has just filled, is queued for flushing and
  // not free, so no two operations in flight can write one address.
  for (genvar s = 0; s < SLOTS; s++) begin : g_fresh
    chunk_fresh: assume property (@(posedge clk)
      !(core_rst_n && start_line[EXTRA_STAGES] && has_chunk[s] && free_chunk == model_chunk[s]));
  end

  // Watch one operation that completes a word, chosen by the solver.
  logic       watched;
  logic       pending;
  logic [3:0] age;
  logic       expect_bank;
  logic [4:0] expect_row;
  logic [2:0] expect_chunk;
  logic [1:0] expect_slot;
  logic       expect_start;
  logic       expect_finish;
  logic [1:0] expect_offset;
  logic [DATA_W-1:0] expect_data;
  logic       pick;
  logic       word_written;
  logic [1:0] bank_write;

  assign pick = core_rst_n && watch && completes && !watched;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      watched <= 1'b0;
      pending <= 1'b0;
      age <= 4'd0;
      expect_bank <= 1'b0;
      expect_row <= 5'd0;
      expect_chunk <= 3'd0;
      expect_slot <= 2'd0;
      expect_start <= 1'b0;
    end else begin
      if (pick) begin
        watched <= 1'b1;
        pending <= 1'b1;
        age <= 4'd0;
        expect_bank <= model_word[bc_slot][0];
        expect_row <= model_word[bc_slot][5:1];
        expect_slot <= bc_slot;
        expect_start <= starts;
      end else if (pending) begin
        if (age != 4'(LIMIT + 1)) begin
          age <= age + 4'd1;
        end
        if (age == 4'(EXTRA_STAGES)) begin
          expect_chunk <= expect_start ? free_chunk : model_chunk[expect_slot];
        end
        if (word_written) begin
          pending <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick) begin
      expect_finish <= finish_op;
      expect_offset <= offset;
      expect_data <= bc_data;
    end
  end

  // optional stages in front of the port
  logic              port_valid;
  logic              port_finish;
  logic              port_first;
  logic              port_last;
  logic [1:0]        port_slot;
  logic [SECT_W-1:0] port_sectors;
  logic [DATA_W-1:0] port_data;

  if (EXTRA_STAGES == 0) begin : g_direct
    assign port_valid = bc_valid;
    assign port_finish = bc_finish;
    assign port_first = bc_first;
    assign port_last = bc_last;
    assign port_slot = bc_slot;
    assign port_sectors = bc_sectors;
    assign port_data = bc_data;
  end else begin : g_stages
    logic [EXTRA_STAGES-1:0]             stage_valid;
    logic [EXTRA_STAGES-1:0]             stage_finish;
    logic [EXTRA_STAGES-1:0]             stage_first;
    logic [EXTRA_STAGES-1:0]             stage_last;
    logic [EXTRA_STAGES-1:0][1:0]        stage_slot;
    logic [EXTRA_STAGES-1:0][SECT_W-1:0] stage_sectors;
    logic [EXTRA_STAGES-1:0][DATA_W-1:0] stage_data;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid, bc_valid};
      end
      stage_finish <= {stage_finish, bc_finish};
      stage_first <= {stage_first, bc_first};
      stage_last <= {stage_last, bc_last};
      stage_slot <= {stage_slot, bc_slot};
      stage_sectors <= {stage_sectors, bc_sectors};
      stage_data <= {stage_data, bc_data};
    end

    assign port_valid = stage_valid[EXTRA_STAGES-1];
    assign port_finish = stage_finish[EXTRA_STAGES-1];
    assign port_first = stage_first[EXTRA_STAGES-1];
    assign port_last = stage_last[EXTRA_STAGES-1];
    assign port_slot = stage_slot[EXTRA_STAGES-1];
    assign port_sectors = stage_sectors[EXTRA_STAGES-1];
    assign port_data = stage_data[EXTRA_STAGES-1];
  end

  // front path of the partition
  logic              in_valid;
  logic              in_finish;
  logic              in_first;
  logic              in_last;
  logic [1:0]        in_slot;
  logic [TAG_W-1:0]  in_tag;
  logic [SECT_W-1:0] in_sectors;
  logic [DATA_W-1:0] in_data;
  logic [2:0]        in_lanes;
  logic              offline;
  logic              chunk_take;
  logic              wr_pre_valid;
  logic              wr_pre_bank;
  logic              wr_valid;
  logic [8:0]        wr_addr;
  logic [DATA_W-1:0] wr_data;
  logic              push_valid;
  logic [1:0]        push_slot;
  logic [2:0]        push_chunk;
  logic [6:0]        push_words;
  logic [SLOTS-1:0]  slot_filling;
  logic [SLOTS-1:0]  slot_residue;
  logic [SLOTS-1:0]  slot_take_soon;
  logic [1:0][DATA_W-1:0] rd_data;

  zae_ingress u_ingress (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .bc_valid   (port_valid),
    .bc_finish  (port_finish),
    .bc_first   (port_first),
    .bc_last    (port_last),
    .bc_slot    (port_slot),
    .bc_tag     ('0),
    .bc_sectors (port_sectors),
    .bc_data    (port_data),
    .bc_offline (1'b0),
    .in_valid   (in_valid),
    .in_finish  (in_finish),
    .in_first   (in_first),
    .in_last    (in_last),
    .in_slot    (in_slot),
    .in_tag     (in_tag),
    .in_sectors (in_sectors),
    .in_data    (in_data),
    .in_lanes   (in_lanes),
    .offline    (offline)
  );

  zae_aligner u_aligner (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_finish      (in_finish),
    .in_slot        (in_slot),
    .in_lanes       (in_lanes),
    .in_data        (in_data),
    .free_chunk     (free_chunk),
    .chunk_take     (chunk_take),
    .wr_pre_valid   (wr_pre_valid),
    .wr_pre_bank    (wr_pre_bank),
    .wr_valid       (wr_valid),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .push_valid     (push_valid),
    .push_slot      (push_slot),
    .push_chunk     (push_chunk),
    .push_words     (push_words),
    .slot_filling   (slot_filling),
    .slot_residue   (slot_residue),
    .slot_take_soon (slot_take_soon)
  );

  zae_page_bank u_page_bank (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_valid    (2'b00),
    .rd_addr     ('0),
    .rd_data     (rd_data),
    .bist_busy   (1'b0),
    .march_valid (1'b0),
    .march_write (1'b0),
    .march_addr  (8'd0),
    .march_value (1'b0)
  );

  // Observe the writes at the SRAM pins of the expected bank. Both SRAMs of a
  // bank must be written at the expected address in the same cycle, once the
  // chunk is known.

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = u_page_bank.sram_ce[2 * b] && u_page_bank.sram_we[2 * b]
                      && u_page_bank.sram_ce[2 * b + 1] && u_page_bank.sram_we[2 * b + 1]
                      && u_page_bank.sram_addr[2 * b] == {expect_chunk, expect_row}
                      && u_page_bank.sram_addr[2 * b + 1] == {expect_chunk, expect_row};
    end
    word_written = pending && age > 4'(EXTRA_STAGES) && bank_write[expect_bank];
  end

  if (CHECK_WATCH) begin : g_limit
    // check the limit of six cycles for every completed word
    within_limit: assert property (@(posedge clk) disable iff (!core_rst_n)
      !(pending && age >= 4'(LIMIT - 1) && !word_written));
  end

  if (CHECK_WATCH && CHECK_EXACT) begin : g_exact
    // check the write at the edge that ends the fourth cycle
    exact_latency: assert property (@(posedge clk) disable iff (!core_rst_n)
      !pending || (word_written == (age == 4'(LATENCY - 1))));
  end

  if (CHECK_SCHEDULE) begin : g_schedule
    // Follow every operation that completes a word through four cycles. A
    // bank writes in a cycle exactly when the operation at the port four
    // cycles before completed a word in that bank, so every completed word
    // is written at the edge that ends its fourth cycle.
    logic [LATENCY-1:0] line_write;
    logic [LATENCY-1:0] line_bank;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        line_write <= '0;
        line_bank <= '0;
      end else begin
        line_write <= {line_write, completes};
        line_bank <= {line_bank, model_word[bc_slot][0]};
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic write_seen;

      assign write_seen = u_page_bank.sram_ce[2 * b] && u_page_bank.sram_we[2 * b]
                          && u_page_bank.sram_ce[2 * b + 1] && u_page_bank.sram_we[2 * b + 1];

      bank_schedule: assert property (@(posedge clk) disable iff (!core_rst_n)
        write_seen == (line_write[LATENCY-1] && line_bank[LATENCY-1] == b[0]));
    end
  end

  if (CHECK_DATA) begin : g_data
    // check the watched operation's lanes in the written word
    logic [DATA_W-1:0] written;

    assign written = {u_page_bank.write_high, u_page_bank.write_low};

    logic [3:0][LANE_W-1:0] expect_lane;

    // place beat lane q at word lane q plus the offset, zeros for a finish
    always_comb begin
      expect_lane = '0;
      for (int p = 0; p < 4; p++) begin
        for (int q = 0; q < 4; q++) begin
          if (!expect_finish && p == q + int'(expect_offset)) begin
            expect_lane[p] = expect_data[q*LANE_W +: LANE_W];
          end
        end
      end
    end

    // Compare the low byte of each lane. Lanes move as a whole, so a wrong
    // rotate select or merge shows there, and the cone stays small.
    for (genvar p = 0; p < 4; p++) begin : g_lane
      lane_data: assert property (@(posedge clk) disable iff (!core_rst_n)
        !(word_written && 2'(p) >= expect_offset)
          || written[p*LANE_W +: 8] == expect_lane[p][7:0]);
    end
  end

endmodule
