// Flush arbiter

module zae_flush_arbiter
  import zae_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // partition requests
  input  logic [CHANNELS-1:0]                  fl_req,
  input  logic [CHANNELS-1:0][1:0]             fl_req_slot,
  input  logic [CHANNELS-1:0][CHUNK_OFF_W-1:0] fl_req_offset,
  output logic [CHANNELS-1:0]                  fl_grant,

  // run state from the DRAM writer
  input  logic                                 run,
  input  logic                                 stall,

  // address queue of the DRAM writer
  input  logic                                 aw_room,
  output logic                                 aw_push,
  output logic [AWID_W-1:0]                    aw_id,
  output logic [CHUNK_OFF_W-1:0]               aw_offset
);

  localparam int ROW = CHANNELS / 2;

  logic [CHANNELS-1:0]                  request_column;
  logic [CHANNELS-1:0][1:0]             slot_column;
  logic [CHANNELS-1:0][CHUNK_OFF_W-1:0] offset_column;
  logic [CHANNELS-1:0]                  request;

  logic [CHANNELS-1:0]                  after;
  logic [CHANNELS-1:0]                  masked;
  logic [CHANNELS-1:0]                  first_masked;
  logic [CHANNELS-1:0]                  first_all;
  logic                                 seen_masked;
  logic                                 seen_all;
  logic [CHANNELS-1:0]                  winner;
  logic [2:0]                           winner_index;
  logic [2:0]                           pointer;
  logic [5:0]                           timer;
  logic                                 issue;

  logic [ROW-1:0]                       tap_valid;
  logic [ROW-1:0][2:0]                  tap_channel;
  logic [CHANNELS-1:0]                  token;
  logic [CHANNELS-1:0]                  token_next;

  logic [2:0]                           push_channel;

  // register the requests at the column, then at the east end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_column <= '0;
      request <= '0;
    end else begin
      request_column <= fl_req;
      request <= request_column;
    end
  end

  always_ff @(posedge clk) begin
    slot_column <= fl_req_slot;
    offset_column <= fl_req_offset;
  end

  // pick round-robin after the last winner
  always_comb begin
    for (int i = 0; i < CHANNELS; i++)
      after[i] = (3'(i) > pointer);
    masked = request & after;
    seen_masked = 1'b0;
    seen_all = 1'b0;
    for (int i = 0; i < CHANNELS; i++) begin
      first_masked[i] = masked[i] && !seen_masked;
      first_all[i] = request[i] && !seen_all;
      seen_masked = seen_masked || masked[i];
      seen_all = seen_all || request[i];
    end
    winner = seen_masked ? first_masked : first_all;
    winner_index = '0;
    for (int i = 0; i < CHANNELS; i++)
      winner_index |= {3{winner[i]}} & 3'(i);
  end

  // Issue a grant at a run edge once the previous burst has 64 run edges to
  // go, so that the next burst follows it at the east end without a gap.
  assign issue = run && (timer == '0) && (|request) && aw_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      pointer <= 3'(CHANNELS - 1);
    end else if (issue) begin
      timer <= 6'd63;
      pointer <= winner_index;
    end else if (run && timer != '0) begin
      timer <= timer - 6'd1;
    end
  end

  // Delay the grant by one run edge per column from the west, so that the
  // grant delay plus the collection delay to the east end is the same for
  // every column. Column c takes tap c.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= '0;
    end else if (run) begin
      tap_valid[0] <= issue;
      for (int c = 1; c < ROW; c++)
        tap_valid[c] <= tap_valid[c-1];
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      tap_channel[0] <= winner_index;
      for (int c = 1; c < ROW; c++)
        tap_channel[c] <= tap_channel[c-1];
    end
  end

  // hold the grant at its column until the next run edge
  always_comb begin
    for (int k = 0; k < CHANNELS; k++)
      token_next[k] = run ? (tap_valid[k % ROW] && tap_channel[k % ROW] == 3'(k)) : token[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      token <= '0;
    else
      token <= token_next;
  end

  // Pulse fl_grant in the one cycle that ends with the run edge after the
  // token arrived. The partition then captures every grant at a run edge,
  // and its burst starts a fixed number of run edges after the issue.
  always_ff @(posedge clk) begin
    if (!rst_n)
      fl_grant <= '0;
    else
      fl_grant <= token_next & {CHANNELS{!stall}};
  end

  // queue the burst address in the cycle after the issue
  always_ff @(posedge clk) begin
    if (!rst_n)
      aw_push <= 1'b0;
    else
      aw_push <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue)
      push_channel <= winner_index;
  end

  assign aw_id = {push_channel, slot_column[push_channel]};
  assign aw_offset = offset_column[push_channel];

endmodule
