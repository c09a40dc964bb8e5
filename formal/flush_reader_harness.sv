// Flush reader proof harness

module flush_reader_harness
  import zae_pkg::*;
#(
  parameter int BUFFER_DEPTH = 4,
  // widest swing of bank 0 writes over bank 1 writes, -1 for none
  parameter int BAND = 4,
  // 1 to take chunks from the free list and check bursts, requests and the list
  parameter bit CHECK_BEATS = 1'b1,
  // 1 to check the data of each beat, which needs the clocked wrapper
  parameter bit CHECK_DATA = 1'b0,
  // chunks between push and last beat, at most eight
  parameter int MAX_OUTSTANDING = 8,
  // 1 to push full chunks only
  parameter bit FULL_WORDS = 1'b0,
  // 1 to add the invariants that make the proof inductive
  parameter bit HELPERS = 1'b1,
  // 1 to add the invariants that make the beat checks inductive
  parameter bit BEAT_HELPERS = 1'b0
) (
  input  logic                   clk,

  // front end choices
  input  logic                   write_next,
  input  logic                   write_bank,
  input  logic [7:0]             write_word,
  input  logic [DATA_W-1:0]      write_data,
  input  logic                   take_try,
  input  logic                   push_try,
  input  logic [2:0]             push_chunk,
  input  logic [6:0]             push_words,
  input  logic [1:0]             push_slot,
  input  logic [CHUNK_OFF_W-1:0] push_offset,

  // top choices
  input  logic                   grant_try,
  input  logic                   stall,
  input  logic                   resp_try,
  input  logic [1:0]             resp_slot,
  input  logic                   resp_error
);

  logic                   started = 1'b0;
  logic                   core_rst_n;
  logic                   stall_q;
  logic                   run;
  logic [6:0]             responses_due;

  logic                   wr_pre_valid;
  logic                   wr_pre_bank;
  logic                   wr_valid;
  logic [8:0]             wr_addr;
  logic                   fq_push;
  logic [3:0]             free_count;
  logic [2:0]             free_chunk;
  logic                   chunk_take;
  logic                   werr_valid;
  logic [1:0]             werr_slot;
  logic [1:0]             rd_valid;
  logic [1:0][7:0]        rd_addr;
  logic [1:0][DATA_W-1:0] rd_data;
  logic                   fl_req;
  logic [1:0]             fl_req_slot;
  logic [CHUNK_OFF_W-1:0] fl_req_offset;
  logic                   fl_grant;
  logic                   fl_valid;
  logic                   fl_last;
  logic [DATA_W-1:0]      fl_data;
  logic                   fl_resp_valid;
  logic [SLOTS-1:0]       back_busy;
  logic                   back_idle;

  // hold reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign core_rst_n = started;

  zae_page_bank u_page_bank (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (write_data),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .bist_busy   (1'b0),
    .march_valid (1'b0),
    .march_write (1'b0),
    .march_addr  (8'd0),
    .march_value (1'b0)
  );

  zae_flush_reader #(
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_reader (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (1'b0),
    .wr_pre_valid  (wr_pre_valid),
    .wr_pre_bank   (wr_pre_bank),
    .fq_push       (fq_push),
    .fq_chunk      (push_chunk),
    .fq_slot       (push_slot),
    .fq_offset     (push_offset),
    .fq_words      (push_words),
    .free_count    (free_count),
    .free_chunk    (free_chunk),
    .chunk_take    (chunk_take),
    .werr_valid    (werr_valid),
    .werr_slot     (werr_slot),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .fl_req        (fl_req),
    .fl_req_slot   (fl_req_slot),
    .fl_req_offset (fl_req_offset),
    .fl_grant      (fl_grant),
    .fl_stall      (stall),
    .fl_valid      (fl_valid),
    .fl_last       (fl_last),
    .fl_data       (fl_data),
    .fl_resp_valid (fl_resp_valid),
    .fl_resp_slot  (resp_slot),
    .fl_resp_error (resp_error),
    .back_busy     (back_busy),
    .back_idle     (back_idle),
    .bist_busy     (1'b0)
  );

  // Writes: any bank in any cycle, announced one cycle ahead. Four slots that
  // each write their words in order keep bank 0 writes minus bank 1 writes in
  // a band four wide, so BAND bounds that swing over every stretch of cycles.
  // A zone that ends on an even word and is followed by a new zone in its slot
  // widens the band for good. The reader's request hold covers that case, and
  // the word checks here do not. The beat checks need no band.
  assign wr_pre_valid = core_rst_n && write_next;
  assign wr_pre_bank = write_bank;

  always_ff @(posedge clk) begin
    wr_valid <= wr_pre_valid;
    wr_addr <= {write_word, write_bank};
  end

  logic [4:0] rise;
  logic [4:0] fall;
  logic [4:0] rise_next;
  logic [4:0] fall_next;
  logic       write_zero;
  logic       write_one;

  assign write_zero = wr_pre_valid && !wr_pre_bank;
  assign write_one = wr_pre_valid && wr_pre_bank;
  assign rise_next = write_zero ? rise + 5'd1 : (write_one && rise != 5'd0) ? rise - 5'd1 : rise;
  assign fall_next = write_one ? fall + 5'd1 : (write_zero && fall != 5'd0) ? fall - 5'd1 : fall;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      rise <= 5'd0;
      fall <= 5'd0;
    end else begin
      rise <= rise_next;
      fall <= fall_next;
    end
  end

  if (BAND >= 0) begin : g_band
    write_band: assume property (@(posedge clk) rise_next <= 5'(BAND) && fall_next <= 5'(BAND));
  end

  // Chunks: taken from the free list, pushed with 1 to 64 words in any order.
  logic [7:0] held;
  logic [7:0] queued;
  logic [7:0] owned;
  logic [7:0] sent;

  // Without the beat checks the chunk numbers do not matter, so the harness
  // takes no chunk and only keeps at most eight chunks between push and the
  // last beat, which it sees one cycle late.
  logic [3:0] outstanding;
  logic       run_q;
  logic       last_seen;

  assign last_seen = run_q && fl_valid && fl_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      outstanding <= 4'd0;
      run_q <= 1'b0;
    end else begin
      outstanding <= outstanding + 4'(fq_push) - 4'(last_seen);
      run_q <= run;
    end
  end

  if (CHECK_BEATS) begin : g_own
    assign chunk_take = core_rst_n && take_try && free_count != 4'd0;
    assign fq_push = core_rst_n && push_try && held[push_chunk];
  end else begin : g_count
    assign chunk_take = 1'b0;
    assign fq_push = core_rst_n && push_try && outstanding < 4'(MAX_OUTSTANDING);
  end

  assign owned = held | queued;

  words_range: assume property (@(posedge clk) push_words >= 7'd1 && push_words <= 7'd64
    && (!FULL_WORDS || push_words == 7'd64));

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held <= 8'd0;
      queued <= 8'd0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (chunk_take && free_chunk == i[2:0]) begin
          held[i] <= 1'b1;
        end else if (fq_push && push_chunk == i[2:0]) begin
          held[i] <= 1'b0;
        end
        if (fq_push && push_chunk == i[2:0]) begin
          queued[i] <= 1'b1;
        end else if (sent[i]) begin
          queued[i] <= 1'b0;
        end
      end
    end
  end

  // Top: a grant only while fl_req is high and at least 64 run edges after the
  // edge that captured the previous grant.
  logic [6:0] since;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stall_q <= 1'b0;
    end else begin
      stall_q <= stall;
    end
  end

  assign run = !stall_q;
  assign fl_grant = core_rst_n && grant_try && fl_req && since + 7'(run) >= 7'd64;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      since <= 7'd64;
    end else if (fl_grant) begin
      since <= 7'd0;
    end else if (run && since != 7'd64) begin
      since <= since + 7'd1;
    end
  end

  // Responses: one per grant, any time after it.
  assign fl_resp_valid = core_rst_n && resp_try && responses_due != 7'd0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      responses_due <= 7'd0;
    end else begin
      responses_due <= responses_due + 7'(fl_grant) - 7'(fl_resp_valid);
    end
  end


  // Expected bursts: chunks in push order, word k at run edge FL_LATENCY + k.
  logic [2:0] order_chunk [8];
  logic [6:0] order_words [8];
  logic [3:0] order_tail;
  logic [3:0] order_head;
  logic       cur_on;
  logic [2:0] cur_chunk;
  logic [6:0] cur_words;
  logic [6:0] cur_age;
  logic       prev_on;
  logic [2:0] prev_chunk;
  logic [6:0] prev_words;
  logic [6:0] prev_age;
  logic [6:0] cur_edge;
  logic [6:0] prev_edge;
  logic       cur_due;
  logic       prev_due;
  logic [5:0] due_index;
  logic [2:0] due_chunk;
  logic [6:0] due_words;
  logic       expect_valid;
  logic       expect_last;
  logic       expect_zero;
  logic [7:0] expect_addr;

  always_ff @(posedge clk) begin
    if (fq_push) begin
      order_chunk[order_tail[2:0]] <= push_chunk;
      order_words[order_tail[2:0]] <= push_words;
    end
  end

  assign cur_edge = cur_age + 7'd1;
  assign prev_edge = prev_age + 7'd1;
  assign cur_due = run && cur_on && cur_edge >= 7'(FL_LATENCY) && cur_edge <= 7'(FL_LATENCY + 63);
  assign prev_due = run && prev_on && prev_edge >= 7'(FL_LATENCY) && prev_edge <= 7'(FL_LATENCY + 63);
  assign due_index = cur_due ? 6'(cur_edge - 7'(FL_LATENCY)) : 6'(prev_edge - 7'(FL_LATENCY));
  assign due_chunk = cur_due ? cur_chunk : prev_chunk;
  assign due_words = cur_due ? cur_words : prev_words;

  always_comb begin
    sent = 8'd0;
    if ((cur_due || prev_due) && due_index == 6'd63) begin
      sent[due_chunk] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      order_tail <= 4'd0;
      order_head <= 4'd0;
      cur_on <= 1'b0;
      prev_on <= 1'b0;
      cur_age <= 7'd0;
      prev_age <= 7'd0;
      cur_chunk <= 3'd0;
      cur_words <= 7'd0;
      prev_chunk <= 3'd0;
      prev_words <= 7'd0;
    end else begin
      if (fq_push) begin
        order_tail <= order_tail + 4'd1;
      end
      if (fl_grant) begin
        order_head <= order_head + 4'd1;
        cur_on <= 1'b1;
        cur_age <= 7'd0;
        cur_chunk <= order_chunk[order_head[2:0]];
        cur_words <= order_words[order_head[2:0]];
        prev_on <= cur_on;
        prev_age <= (run && cur_age != 7'd72) ? cur_age + 7'd1 : cur_age;
        prev_chunk <= cur_chunk;
        prev_words <= cur_words;
      end else begin
        if (run && cur_age != 7'd72) begin
          cur_age <= cur_age + 7'd1;
        end
        if (run && prev_age != 7'd72) begin
          prev_age <= prev_age + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      expect_valid <= 1'b0;
      expect_last <= 1'b0;
      expect_zero <= 1'b0;
      expect_addr <= 8'd0;
    end else if (run) begin
      expect_valid <= cur_due || prev_due;
      expect_last <= due_index == 6'd63;
      expect_zero <= {1'b0, due_index} >= due_words;
      expect_addr <= {due_chunk, due_index[5:1]};
    end
  end


  // Invariants of the reader, stated on its registers. They are proven with
  // the properties and let the engines close the induction. The bank reader
  // invariants are proven only together with word_present, which the beat
  // proof leaves out, so they come only with HELPERS.
  if (HELPERS || BEAT_HELPERS) begin : g_helpers
    localparam int DEPTH = BUFFER_DEPTH;
    logic [1:0][7:0] between;
    logic [1:0][5:0] out_left;
    logic [1:0][5:0] read_at;
    logic [1:0][5:0] out_at;
    logic [3:0]      queued_count;
    logic [3:0]      granted_count;
    logic [3:0]      read_distance [2];
    logic [7:0]      expect_valid_flags;
    logic [6:0]      head_words;
    logic            words_legal;
    logic [1:0][6:0] read_words;

    function automatic logic [5:0] bank_count(logic [6:0] words, int b);
      return (b == 0) ? 6'((words + 7'd1) >> 1) : 6'(words >> 1);
    endfunction

    assign queued_count = u_reader.tail - u_reader.out_head;
    assign granted_count = u_reader.grant_head - u_reader.out_head;

    // count the bank words between the output and each bank reader
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        expect_valid_flags[i] = 4'(3'(i[2:0] - u_reader.out_head[2:0])) < queued_count;
      end
      head_words = u_reader.queue_words[u_reader.out_head[2:0]];
      words_legal = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (u_reader.queue_valid[i] && (u_reader.queue_words[i] == 7'd0 || u_reader.queue_words[i] > 7'd64
            || (FULL_WORDS && u_reader.queue_words[i] != 7'd64))) begin
          words_legal = 1'b0;
        end
      end
      for (int b = 0; b < 2; b++) begin
        logic [5:0] head_count;
        logic [5:0] out_index;
        read_words[b] = u_reader.queue_words[u_reader.read_entry[b][2:0]];
        read_distance[b] = u_reader.read_entry[b] - u_reader.out_head;
        head_count = bank_count(u_reader.queue_words[u_reader.out_head[2:0]], b);
        out_index = u_reader.burst ? 6'(({1'b0, u_reader.out_word} - 7'(b) + 7'd1) >> 1) : 6'd0;
        out_at[b] = (out_index < head_count) ? out_index : head_count;
        out_left[b] = head_count - out_at[b];
        read_at[b] = u_reader.read_ok[b] ? 6'(u_reader.read_index[b]) : 6'd0;
        between[b] = 8'd0;
        for (int d = 1; d < 8; d++) begin
          if (4'(d) < read_distance[b]) begin
            between[b] = between[b] + 8'(bank_count(u_reader.queue_words[3'(u_reader.out_head[2:0] + 3'(d))], b));
          end
        end
      end
    end

    for (genvar b = 0; b < 2; b++) begin : g_bank
      if (HELPERS) begin : g_reader
        credit_sum: assert property (@(posedge clk) disable iff (!core_rst_n)
          u_reader.credit[b] == 3'(u_reader.stage_port[b]) + 3'(u_reader.stage_sram[b])
            + 3'(u_reader.arrive[b]) + 3'(u_reader.held[b]) + 3'(u_reader.buffer_count[b]));
        register_single: assert property (@(posedge clk) disable iff (!core_rst_n)
          !(u_reader.arrive[b] && u_reader.held[b]));
        credit_limit: assert property (@(posedge clk) disable iff (!core_rst_n)
          32'(u_reader.credit[b]) <= DEPTH + 1 && 32'(u_reader.buffer_count[b]) <= DEPTH);
        buffer_pointers: assert property (@(posedge clk) disable iff (!core_rst_n)
          32'(u_reader.buffer_write[b]) == (32'(u_reader.buffer_read[b]) + 32'(u_reader.buffer_count[b])) % DEPTH
            && 32'(u_reader.buffer_read[b]) < DEPTH);
        reader_range: assert property (@(posedge clk) disable iff (!core_rst_n)
          read_distance[b] <= queued_count);
        reader_last: assert property (@(posedge clk) disable iff (!core_rst_n)
          !u_reader.read_ok[b] || (read_distance[b] != queued_count
            && u_reader.read_index[b] <= u_reader.read_last[b]
            && 6'(u_reader.read_last[b]) + 6'd1
               == bank_count(read_words[b], b)));
        reader_position: assert property (@(posedge clk) disable iff (!core_rst_n)
          (read_distance[b] == 4'd0)
            ? (6'(u_reader.credit[b]) + out_at[b] == read_at[b])
            : (8'(u_reader.credit[b]) == 8'(out_left[b]) + between[b] + 8'(read_at[b])));
      end

      port_follows: assert property (@(posedge clk) disable iff (!core_rst_n)
        u_page_bank.port_ce[b] == u_reader.stage_port[b] && !u_page_bank.port_we[b]
          && u_page_bank.read_done[b] == u_reader.stage_sram[b]);
    end

    queue_range: assert property (@(posedge clk) disable iff (!core_rst_n)
      queued_count <= 4'd8 && granted_count <= queued_count);
    queue_words_legal: assert property (@(posedge clk) disable iff (!core_rst_n) words_legal);
    queue_flags: assert property (@(posedge clk) disable iff (!core_rst_n)
      u_reader.queue_valid == expect_valid_flags);
    output_state: assert property (@(posedge clk) disable iff (!core_rst_n)
      granted_count == 4'(u_reader.burst) + 4'(u_reader.pend_valid)
      && !(u_reader.pend_valid && u_reader.burst
           && 7'(u_reader.pend_count) + 7'd57 > 7'(u_reader.out_word))
      && (!u_reader.burst || (u_reader.out_words == head_words
          && u_reader.out_zero == ({1'b0, u_reader.out_word} >= u_reader.out_words)))
      && u_reader.pend_count <= 3'd7);
    output_timing: assert property (@(posedge clk) disable iff (!core_rst_n)
      (u_reader.grant_q ? since == 7'd0
        : u_reader.pend_valid ? since == 7'(u_reader.pend_count)
        : u_reader.burst ? since == ((u_reader.out_word > 6'd56) ? 7'd64 : 7'(u_reader.out_word) + 7'd7)
        : since == 7'd64)
      && !(u_reader.grant_q && (u_reader.pend_valid || u_reader.burst && u_reader.out_word < 6'd57)));
    outstanding_count: assert property (@(posedge clk) disable iff (!core_rst_n)
      outstanding == queued_count + 4'(last_seen));
    band_width: assert property (@(posedge clk) disable iff (!core_rst_n)
      BAND < 0 || 6'(rise) + 6'(fall) <= 6'(BAND));
    write_follows: assert property (@(posedge clk) disable iff (!core_rst_n)
      !(wr_valid && u_reader.stage_port[wr_addr[0]]));
    response_copy: assert property (@(posedge clk) disable iff (!core_rst_n)
      responses_due == 7'(u_reader.resp_count) + 7'(u_reader.grant_q) - 7'(u_reader.resp_valid_q));
    response_request: assert property (@(posedge clk) disable iff (!core_rst_n)
      !(u_reader.fl_req && since + 7'(run) >= 7'd64
        && 7'(u_reader.resp_count) + 7'(u_reader.grant_q) >= 7'(u_reader.RESPONSE_LIMIT)));
    stall_copy: assert property (@(posedge clk) disable iff (!core_rst_n)
      stall_q == u_reader.stall_q);
  end

  if (CHECK_BEATS) begin : g_beats
    // check the burst schedule, the requests and the free list
    logic [3:0] owned_count;

    always_comb begin
      owned_count = 4'd0;
      for (int i = 0; i < 8; i++) begin
        owned_count = owned_count + 4'(owned[i]);
      end
    end

    one_burst: assert property (@(posedge clk) disable iff (!core_rst_n) !(cur_due && prev_due));
    beat_valid: assert property (@(posedge clk) disable iff (!core_rst_n) fl_valid == expect_valid);
    beat_last: assert property (@(posedge clk) disable iff (!core_rst_n)
      !expect_valid || fl_last == expect_last);
    request_true: assert property (@(posedge clk) disable iff (!core_rst_n)
      !(fl_grant && order_head == order_tail));
    free_unused: assert property (@(posedge clk) disable iff (!core_rst_n)
      !(chunk_take && owned[free_chunk]));
    free_counted: assert property (@(posedge clk) disable iff (!core_rst_n)
      free_count == 4'd8 - owned_count);
  end

  // Invariants that tie the expected bursts and the chunk ownership to the
  // reader's registers. With them the beat checks close by induction.
  if (CHECK_BEATS && BEAT_HELPERS) begin : g_beat_helpers
    logic       newer;
    logic [2:0] pending_entry;
    logic [2:0] grant_chunk;
    logic [6:0] grant_words;
    logic [2:0] pending_chunk;
    logic [6:0] pending_words;
    logic [2:0] head_chunk;
    logic       entries_match;
    logic       entries_queued;
    logic       entries_apart;

    function automatic logic [3:0] ones(logic [7:0] bits);
      logic [3:0] count;
      count = 4'd0;
      for (int i = 0; i < 8; i++) begin
        count = count + 4'(bits[i]);
      end
      return count;
    endfunction

    assign newer = u_reader.grant_q || u_reader.pend_valid;
    assign pending_entry = 3'(u_reader.grant_head - 4'd1);

    // compare the queued entries with the harness copy and the owned chunks
    always_comb begin
      grant_chunk = u_reader.queue_chunk[u_reader.grant_head[2:0]];
      grant_words = u_reader.queue_words[u_reader.grant_head[2:0]];
      pending_chunk = u_reader.queue_chunk[pending_entry];
      pending_words = u_reader.queue_words[pending_entry];
      head_chunk = u_reader.queue_chunk[u_reader.out_head[2:0]];
      entries_match = 1'b1;
      entries_queued = 1'b1;
      entries_apart = 1'b1;
      for (int i = 0; i < 8; i++) begin
        if (u_reader.queue_valid[i]) begin
          if (order_chunk[i] != u_reader.queue_chunk[i] || order_words[i] != u_reader.queue_words[i]) begin
            entries_match = 1'b0;
          end
          if (!queued[u_reader.queue_chunk[i]]) begin
            entries_queued = 1'b0;
          end
          for (int j = i + 1; j < 8; j++) begin
            if (u_reader.queue_valid[j] && u_reader.queue_chunk[i] == u_reader.queue_chunk[j]) begin
              entries_apart = 1'b0;
            end
          end
        end
      end
    end

    order_pointers: assert property (@(posedge clk) disable iff (!core_rst_n)
      order_tail == u_reader.tail && order_head == u_reader.grant_head + 4'(u_reader.grant_q));
    order_entries: assert property (@(posedge clk) disable iff (!core_rst_n) entries_match);

    // A grant on its way in is the newest expected burst. Otherwise the
    // newest one is the burst on the output or one that has ended.
    newest_timing: assert property (@(posedge clk) disable iff (!core_rst_n)
      u_reader.grant_q ? (cur_on && cur_age == 7'd0)
      : u_reader.pend_valid ? (cur_on && cur_age == 7'(u_reader.pend_count))
      : u_reader.burst ? (cur_on && cur_age == 7'(u_reader.out_word) + 7'd7)
      : (!cur_on || (cur_age >= 7'd71 && cur_age <= 7'd72)));
    older_timing: assert property (@(posedge clk) disable iff (!core_rst_n)
      (newer && u_reader.burst) ? (prev_on && prev_age == 7'(u_reader.out_word) + 7'd7)
      : (!prev_on || (prev_age >= 7'd71 && prev_age <= 7'd72)));
    newest_chunk: assert property (@(posedge clk) disable iff (!core_rst_n)
      (!u_reader.grant_q || (cur_chunk == grant_chunk && cur_words == grant_words))
      && (!u_reader.pend_valid || (cur_chunk == pending_chunk && cur_words == pending_words)));
    output_chunk: assert property (@(posedge clk) disable iff (!core_rst_n)
      !u_reader.burst || (u_reader.out_chunk == head_chunk
        && (newer ? (prev_chunk == u_reader.out_chunk && prev_words == u_reader.out_words)
                  : (cur_chunk == u_reader.out_chunk && cur_words == u_reader.out_words))));

    // A chunk is free, held by the front end or queued, never two of these.
    held_apart: assert property (@(posedge clk) disable iff (!core_rst_n) (held & queued) == 8'd0);
    owned_free: assert property (@(posedge clk) disable iff (!core_rst_n) u_reader.available == ~owned);
    free_tally: assert property (@(posedge clk) disable iff (!core_rst_n)
      u_reader.free_held == ones(u_reader.free_mask)
      && (!u_reader.take_q || u_reader.free_mask[u_reader.taken_q]));
    queued_tally: assert property (@(posedge clk) disable iff (!core_rst_n)
      ones(queued) == u_reader.tail - u_reader.out_head);
    queued_entries: assert property (@(posedge clk) disable iff (!core_rst_n) entries_queued && entries_apart);

    // Check that each push is one that the front end without the beat checks
    // may make too, so that the word checks of those tasks cover these pushes.
    push_limit: assert property (@(posedge clk) disable iff (!core_rst_n)
      !(fq_push && outstanding >= 4'(MAX_OUTSTANDING)));
  end

  if (CHECK_DATA) begin : g_data
    // check each beat's word, the address read with the SRAM data abstracted
    logic [7:0] expect_word;

    assign expect_word = expect_zero ? 8'd0 : expect_addr;

    beat_low: assert property (@(posedge clk) disable iff (!core_rst_n)
      !expect_valid || fl_data[7:0] == expect_word);
    beat_high: assert property (@(posedge clk) disable iff (!core_rst_n)
      !expect_valid || fl_data[135:128] == expect_word);
  end

endmodule
