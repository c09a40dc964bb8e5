// Flush reader

module zae_flush_reader
  import zae_pkg::*;
#(
  // Buffer words per bank behind the read register. Three is the least that
  // the flush reader proof accepts: the front end can write one bank in five
  // cycles of six, and with two words a bank runs dry. The fourth word is the
  // margin that the request hold below keeps through two lost reads.
  parameter int BUFFER_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,

  // front end
  input  logic                   wr_pre_valid,
  input  logic                   wr_pre_bank,
  input  logic                   fq_push,
  input  logic [2:0]             fq_chunk,
  input  logic [1:0]             fq_slot,
  input  logic [CHUNK_OFF_W-1:0] fq_offset,
  input  logic [6:0]             fq_words,
  output logic [3:0]             free_count,
  output logic [2:0]             free_chunk,
  input  logic                   chunk_take,
  output logic                   werr_valid,
  output logic [1:0]             werr_slot,

  // page banks
  output logic [1:0]             rd_valid,
  output logic [1:0][7:0]        rd_addr,
  input  logic [1:0][DATA_W-1:0] rd_data,

  // flush port
  output logic                   fl_req,
  output logic [1:0]             fl_req_slot,
  output logic [CHUNK_OFF_W-1:0] fl_req_offset,
  input  logic                   fl_grant,
  input  logic                   fl_stall,
  output logic                   fl_valid,
  output logic                   fl_last,
  output logic [DATA_W-1:0]      fl_data,
  input  logic                   fl_resp_valid,
  input  logic [1:0]             fl_resp_slot,
  input  logic                   fl_resp_error,

  // ring node and BIST
  output logic [SLOTS-1:0]       back_busy,
  output logic                   back_idle,
  input  logic                   bist_busy
);

  // A bank issues a read only while fewer than CREDITS of its reads are not yet
  // sent, so every word finds room in the read register or the buffer. The read
  // register counts as storage because it changes only when a read completes.
  localparam int CREDITS = BUFFER_DEPTH + 1;
  localparam int CREDIT_W = $clog2(CREDITS + 1);
  localparam int COUNT_W = $clog2(BUFFER_DEPTH + 1);
  localparam int POINTER_W = (BUFFER_DEPTH > 1) ? $clog2(BUFFER_DEPTH) : 1;
  localparam int LEAD = BUFFER_DEPTH;

  // Bursts that may await their write responses before requests stop. At 48
  // a channel alone at the full rate of one burst per 64 cycles keeps
  // requesting through a response latency of about 3,000 cycles.
  localparam int RESPONSE_LIMIT = 48;
  localparam int RESPONSE_W = $clog2(RESPONSE_LIMIT + 1);
  localparam int SLICES = 16;
  localparam int SLICE_W = DATA_W / SLICES;

  // port registers
  logic                   grant_q;
  logic                   stall_q;
  logic                   resp_valid_q;
  logic [1:0]             resp_slot_q;
  logic                   resp_error_q;
  logic                   run;

  // flush queue
  logic [2:0]             queue_chunk [8];
  logic [1:0]             queue_slot [8];
  logic [CHUNK_OFF_W-1:0] queue_offset [8];
  logic [6:0]             queue_words [8];
  logic [7:0]             queue_valid;
  logic [3:0]             tail;
  logic [3:0]             grant_head;
  logic [3:0]             out_head;

  // free list
  logic [7:0]             free_mask;
  logic [7:0]             free_next;
  logic [7:0]             take_mask;
  logic [7:0]             return_mask;
  logic [7:0]             available;
  logic [3:0]             free_held;
  logic                   take_q;
  logic [2:0]             taken_q;

  // bank readers
  logic [1:0][3:0]        read_entry;
  logic [1:0][4:0]        read_index;
  logic [1:0][4:0]        read_last;
  logic [1:0][2:0]        read_chunk;
  logic [1:0]             read_ok;
  logic [1:0][CREDIT_W-1:0] credit;
  logic [1:0]             blocked;
  logic [1:0]             issue;
  logic [1:0]             stage_port;
  logic [1:0]             stage_sram;
  logic [1:0]             arrive;
  logic [1:0]             short_lead;

  // buffers
  logic [1:0][DATA_W-1:0] head;
  logic [1:0][POINTER_W-1:0] buffer_write;
  logic [1:0][POINTER_W-1:0] buffer_read;
  logic [1:0][SLICES-1:0][BUFFER_DEPTH-1:0] read_select;
  logic [1:0][SLICES-1:0] fill_select;
  logic [SLICES-1:0]      bank_select;
  logic [SLICES-1:0]      zero_select;
  logic [1:0]             fill_change;
  logic                   bank_change;
  logic                   zero_change;
  logic [1:0][COUNT_W-1:0] buffer_count;
  logic [1:0][COUNT_W-1:0] count_next;
  logic [1:0]             held;
  logic [1:0]             holding;
  logic [1:0]             from_buffer;
  logic [1:0]             ready;
  logic [1:0]             pop;
  logic [1:0]             take_direct;
  logic [1:0]             pop_buffer;
  logic [1:0]             move;

  // burst output
  logic                   pend_valid;
  logic [2:0]             pend_count;
  logic                   start;
  logic                   burst;
  logic                   burst_next;
  logic [5:0]             out_word;
  logic [5:0]             out_word_next;
  logic [6:0]             out_words;
  logic [2:0]             out_chunk;
  logic                   out_zero;
  logic                   out_zero_next;
  logic                   due;
  logic                   due_bank;
  logic                   due_zero;
  logic                   due_last;
  logic                   retire;

  // responses
  logic [RESPONSE_W-1:0]  resp_count;
  logic [RESPONSE_W-1:0]  slot_resp_count [SLOTS];

  // register the flush port inputs
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      grant_q <= 1'b0;
      stall_q <= 1'b0;
      resp_valid_q <= 1'b0;
      resp_slot_q <= 2'd0;
      resp_error_q <= 1'b0;
    end else begin
      grant_q <= fl_grant;
      stall_q <= fl_stall;
      resp_valid_q <= fl_resp_valid;
      resp_slot_q <= fl_resp_slot;
      resp_error_q <= fl_resp_error;
    end
  end

  assign run = !stall_q;

  // queue pushed chunks
  always_ff @(posedge clk) begin
    if (fq_push) begin
      queue_chunk[tail[2:0]] <= fq_chunk;
      queue_slot[tail[2:0]] <= fq_slot;
      queue_offset[tail[2:0]] <= fq_offset;
      queue_words[tail[2:0]] <= fq_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tail <= 4'd0;
      grant_head <= 4'd0;
      out_head <= 4'd0;
      queue_valid <= 8'd0;
    end else begin
      if (fq_push) begin
        tail <= tail + 4'd1;
      end
      if (grant_q) begin
        grant_head <= grant_head + 4'd1;
      end
      if (retire) begin
        out_head <= out_head + 4'd1;
      end
      for (int i = 0; i < 8; i++) begin
        if (fq_push && tail[2:0] == i[2:0]) begin
          queue_valid[i] <= 1'b1;
        end else if (retire && out_head[2:0] == i[2:0]) begin
          queue_valid[i] <= 1'b0;
        end
      end
    end
  end

  // Request the oldest chunk not yet granted, but not while a burst runs with
  // a bank reader short of words. A zone that closes on an even word and a new
  // zone that starts on word 0 write bank 0 twice running, and with both ports
  // at full rate the reader never wins that read back. The hold leaves a gap
  // after the burst, in which both readers refill.
  // Requests also stop while RESPONSE_LIMIT responses are due. A grant
  // reaches grant_q within a few cycles of the request that won it, and the
  // next grant comes at least 64 run edges later, so the request seen by any
  // grant was made after every earlier grant was counted. At worst the count
  // reaches the limit and stops there.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fl_req <= 1'b0;
      fl_req_slot <= 2'd0;
      fl_req_offset <= '0;
    end else begin
      fl_req <= grant_head != tail && !(burst && short_lead != 2'b00)
                && resp_count < RESPONSE_W'(RESPONSE_LIMIT);
      fl_req_slot <= queue_slot[grant_head[2:0]];
      fl_req_offset <= queue_offset[grant_head[2:0]];
    end
  end

  // Keep the free list as a mask. BIST overwrites every chunk, so the list
  // is held full while it runs and is complete again when it ends.
  // A take is registered before it leaves the mask and the count, and the
  // outputs remove it on their way out. They show the same as an update at
  // the take, but the aligner's take decision ends at a register here.
  always_comb begin
    take_mask = 8'd0;
    return_mask = 8'd0;
    if (take_q) begin
      take_mask[taken_q] = 1'b1;
    end
    if (retire) begin
      return_mask[out_chunk] = 1'b1;
    end
    available = free_mask & ~take_mask;
    free_next = available | return_mask;
  end

  always_comb begin
    free_chunk = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (available[i]) begin
        free_chunk = i[2:0];
      end
    end
  end

  assign free_count = free_held - {3'd0, take_q};

  always_ff @(posedge clk) begin
    if (!core_rst_n || bist_busy) begin
      free_mask <= 8'hff;
      free_held <= 4'd8;
      take_q <= 1'b0;
    end else begin
      free_mask <= free_next;
      free_held <= free_held - {3'd0, take_q} + {3'd0, retire};
      take_q <= chunk_take;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_take) begin
      taken_q <= free_chunk;
    end
  end

  // Read each bank on its own whenever the front end leaves it free next
  // cycle and the bank has a credit. Reads go on during stalls, because a
  // reader that froze with the output could meet the write on the same bank
  // at every run edge and starve that bank.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      blocked[b] = wr_pre_valid && wr_pre_bank == b[0];
      issue[b] = read_ok[b] && !blocked[b] && (credit[b] < CREDIT_W'(CREDITS) || pop[b]);
      rd_valid[b] = issue[b];
      rd_addr[b] = {read_chunk[b], read_index[b]};
    end
  end

  // Step each bank through its words of the queued chunks in queue order,
  // skipping words at or past the chunk's written count. A pushed chunk is
  // taken from the push itself when the bank waits for it.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       finish;
    logic       want;
    logic [3:0] look_entry;
    logic       look_queued;
    logic       look_pushed;
    logic [6:0] look_words;
    logic [2:0] look_chunk;
    logic [5:0] look_count;

    assign finish = issue[b] && read_index[b] == read_last[b];
    assign want = !read_ok[b] || finish;
    assign look_entry = read_ok[b] ? read_entry[b] + 4'd1 : read_entry[b];
    assign look_queued = look_entry != tail;
    assign look_pushed = look_entry == tail && fq_push;
    assign look_words = look_queued ? queue_words[look_entry[2:0]] : fq_words;
    assign look_chunk = look_queued ? queue_chunk[look_entry[2:0]] : fq_chunk;
    assign look_count = (b == 0) ? 6'((look_words + 7'd1) >> 1) : 6'(look_words >> 1);

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        read_entry[b] <= 4'd0;
        read_index[b] <= 5'd0;
        read_last[b] <= 5'd0;
        read_ok[b] <= 1'b0;
      end else if (want && (look_queued || look_pushed)) begin
        read_index[b] <= 5'd0;
        read_last[b] <= 5'(look_count - 6'd1);
        if (look_count == 6'd0) begin
          read_entry[b] <= look_entry + 4'd1;
          read_ok[b] <= 1'b0;
        end else begin
          read_entry[b] <= look_entry;
          read_ok[b] <= 1'b1;
        end
      end else if (finish) begin
        read_entry[b] <= look_entry;
        read_ok[b] <= 1'b0;
      end else if (issue[b]) begin
        read_index[b] <= read_index[b] + 5'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (want && (look_queued || look_pushed)) begin
        read_chunk[b] <= look_chunk;
      end
    end
  end

  // mark a bank reader short of words while it still has reads to make
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      short_lead[b] = credit[b] < CREDIT_W'(LEAD) && (read_ok[b] || read_entry[b] != tail);
    end
  end

  // Track each read to the read register, three cycles after its issue. The
  // credit returns when the word is loaded into the output register.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      stage_port <= 2'b00;
      stage_sram <= 2'b00;
      arrive <= 2'b00;
      for (int b = 0; b < 2; b++) begin
        credit[b] <= '0;
      end
    end else begin
      stage_port <= issue;
      stage_sram <= stage_port;
      arrive <= stage_sram;
      for (int b = 0; b < 2; b++) begin
        credit[b] <= credit[b] + CREDIT_W'(issue[b]) - CREDIT_W'(pop[b]);
      end
    end
  end

  // Serve each bank from its buffer, or from the read register when the
  // buffer is empty. A word left in the read register moves into the buffer.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      holding[b] = held[b] || arrive[b];
      from_buffer[b] = buffer_count[b] != '0;
      ready[b] = from_buffer[b] || holding[b];
      pop[b] = run && due && !due_zero && due_bank == b[0];
      take_direct[b] = pop[b] && !from_buffer[b];
      pop_buffer[b] = pop[b] && from_buffer[b];
      move[b] = holding[b] && !take_direct[b]
                && (buffer_count[b] != COUNT_W'(BUFFER_DEPTH) || pop_buffer[b]);
      count_next[b] = buffer_count[b] + COUNT_W'(move[b]) - COUNT_W'(pop_buffer[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      held <= 2'b00;
      for (int b = 0; b < 2; b++) begin
        buffer_write[b] <= '0;
        buffer_count[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        held[b] <= holding[b] && !take_direct[b] && !move[b];
        if (move[b]) begin
          buffer_write[b] <= (buffer_write[b] == POINTER_W'(BUFFER_DEPTH - 1))
                             ? '0 : buffer_write[b] + POINTER_W'(1);
        end
        buffer_count[b] <= count_next[b];
      end
    end
  end

  // Keep each bank's read pointer as one-hot copies, one for every slice of
  // 16 bits of the head select. A single pointer register drove all 256 bits
  // of its bank through a buffer tree, which cost the path to fl_data its
  // setup margin. Each copy rotates itself, so synthesis finds no two
  // registers with equal inputs to merge.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (!core_rst_n)
          read_select[b][s] <= BUFFER_DEPTH'(1);
        else if (pop_buffer[b])
          read_select[b][s] <= {read_select[b][s][BUFFER_DEPTH-2:0], read_select[b][s][BUFFER_DEPTH-1]};
      end
    end
  end

  // encode the first copy for the checks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_read[b] = '0;
      for (int i = 0; i < BUFFER_DEPTH; i++) begin
        if (read_select[b][0][i])
          buffer_read[b] = POINTER_W'(i);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [BUFFER_DEPTH-1:0][DATA_W-1:0] entries;

    for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
      logic              entry_clk;
      logic [DATA_W-1:0] entry;

      zae_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (move[b] && buffer_write[b] == POINTER_W'(i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= rd_data[b];
      end

      assign entries[i] = entry;
    end

    // select the head word slice by slice
    for (genvar s = 0; s < SLICES; s++) begin : g_slice
      always_comb begin
        head[b][s*SLICE_W +: SLICE_W] = '0;
        for (int i = 0; i < BUFFER_DEPTH; i++)
          head[b][s*SLICE_W +: SLICE_W] |= {SLICE_W{read_select[b][s][i]}} & entries[i][s*SLICE_W +: SLICE_W];
      end
    end
  end

  // Count run edges from a grant. Word 0 loads at run edge FL_LATENCY, and a
  // grant arrives at least 64 run edges after the previous one, so at most
  // one grant waits while a burst runs.
  assign start = pend_valid && run && pend_count == 3'(FL_LATENCY - 1);
  assign due = burst || start;
  assign due_bank = burst && out_word[0];
  assign due_zero = burst && out_zero;
  assign due_last = burst && out_word == 6'd63;
  assign retire = run && due_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pend_valid <= 1'b0;
      pend_count <= 3'd0;
    end else if (grant_q) begin
      pend_valid <= 1'b1;
      pend_count <= run ? 3'd1 : 3'd0;
    end else if (start) begin
      pend_valid <= 1'b0;
    end else if (pend_valid && run) begin
      pend_count <= pend_count + 3'd1;
    end
  end

  // step through the 64 words of the burst, zeros past the written count
  always_comb begin
    burst_next = burst;
    out_word_next = out_word;
    out_zero_next = out_zero;
    if (run && start) begin
      burst_next = 1'b1;
      out_word_next = 6'd1;
      out_zero_next = queue_words[out_head[2:0]] <= 7'd1;
    end else if (run && burst) begin
      burst_next = !due_last;
      out_word_next = out_word + 6'd1;
      out_zero_next = {1'b0, out_word} + 7'd1 >= out_words;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      burst <= 1'b0;
      out_word <= 6'd0;
      out_words <= 7'd0;
      out_chunk <= 3'd0;
      out_zero <= 1'b0;
    end else begin
      burst <= burst_next;
      out_word <= out_word_next;
      out_zero <= out_zero_next;
      if (run && start) begin
        out_words <= queue_words[out_head[2:0]];
        out_chunk <= queue_chunk[out_head[2:0]];
      end
    end
  end

  // Keep a copy of each output select for every slice of 16 bits, as for the
  // read pointer. A copy loads its own value flipped by the change, not the
  // new value itself, because synthesis merges registers with equal inputs.
  always_comb begin
    for (int b = 0; b < 2; b++)
      fill_change[b] = (count_next[b] != '0) != from_buffer[b];
    bank_change = (burst_next && out_word_next[0]) != due_bank;
    zero_change = (burst_next && out_zero_next) != due_zero;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!core_rst_n) begin
        fill_select[0][s] <= 1'b0;
        fill_select[1][s] <= 1'b0;
        bank_select[s] <= 1'b0;
        zero_select[s] <= 1'b0;
      end else begin
        fill_select[0][s] <= fill_select[0][s] ^ fill_change[0];
        fill_select[1][s] <= fill_select[1][s] ^ fill_change[1];
        bank_select[s] <= bank_select[s] ^ bank_change;
        zero_select[s] <= zero_select[s] ^ zero_change;
      end
    end
  end

  // load the output register at run edges
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fl_valid <= 1'b0;
      fl_last <= 1'b0;
    end else if (run) begin
      fl_valid <= due;
      fl_last <= due_last;
    end
  end

  logic out_clk;

  zae_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (run && due),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  // load each slice from its own select copies
  for (genvar s = 0; s < SLICES; s++) begin : g_out
    logic [1:0][SLICE_W-1:0] word;

    always_comb begin
      for (int b = 0; b < 2; b++)
        word[b] = fill_select[b][s] ? head[b][s*SLICE_W +: SLICE_W] : rd_data[b][s*SLICE_W +: SLICE_W];
    end

    always_ff @(posedge out_clk) begin
      fl_data[s*SLICE_W +: SLICE_W] <= zero_select[s] ? '0 : word[bank_select[s]];
    end
  end

  // count DRAM responses due, one per granted chunk
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      resp_count <= '0;
    end else begin
      resp_count <= resp_count + RESPONSE_W'(grant_q) - RESPONSE_W'(resp_valid_q);
    end
  end

  // count each slot's responses due, to keep the slot busy until they return
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (!core_rst_n) begin
        slot_resp_count[s] <= '0;
      end else begin
        slot_resp_count[s] <= slot_resp_count[s]
                              + RESPONSE_W'(grant_q && queue_slot[grant_head[2:0]] == s[1:0])
                              - RESPONSE_W'(resp_valid_q && resp_slot_q == s[1:0]);
      end
    end
  end

  assign werr_valid = resp_valid_q && resp_error_q;
  assign werr_slot = resp_slot_q;

  // report the slots with a queued chunk or a response due
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      back_busy[s] = slot_resp_count[s] != '0;
      for (int i = 0; i < 8; i++) begin
        if (queue_valid[i] && queue_slot[i] == s[1:0]) begin
          back_busy[s] = 1'b1;
        end
      end
    end
  end

  assign back_idle = queue_valid == 8'd0 && resp_count == '0;

  // check the word due at each run edge
  word_present: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(run && due && !due_zero && !ready[due_bank]));

  // check that the select copies agree and stay one-hot
  select_copies: assert property (@(posedge clk) disable iff (!core_rst_n)
    read_select[0][0] == BUFFER_DEPTH'(1) << buffer_read[0]
    && read_select[1][0] == BUFFER_DEPTH'(1) << buffer_read[1]
    && read_select[0] == {SLICES{read_select[0][0]}}
    && read_select[1] == {SLICES{read_select[1][0]}});

  // check the output select copies
  output_copies: assert property (@(posedge clk) disable iff (!core_rst_n)
    fill_select[0] == {SLICES{from_buffer[0]}} && fill_select[1] == {SLICES{from_buffer[1]}}
    && bank_select == {SLICES{due_bank}} && zero_select == {SLICES{due_zero}});

  // check that a read never lands on a word still in the read register
  register_free: assert property (@(posedge clk) disable iff (!core_rst_n)
    (stage_sram & holding & ~take_direct & ~move) == 2'b00);

  // check the front end and the top against the contract
  queue_room: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(fq_push && tail - out_head == 4'd8));
  grant_waiting: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(grant_q && grant_head == tail));
  grant_spacing: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(grant_q && (pend_valid || (burst && out_word < 6'd57))));
  take_free: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(chunk_take && free_count == 4'd0));
  response_due: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(resp_valid_q && resp_count == '0));
  response_room: assert property (@(posedge clk) disable iff (!core_rst_n)
    !(grant_q && !resp_valid_q && resp_count == RESPONSE_W'(RESPONSE_LIMIT)));
  response_limit: assert property (@(posedge clk) disable iff (!core_rst_n)
    resp_count <= RESPONSE_W'(RESPONSE_LIMIT));

endmodule
