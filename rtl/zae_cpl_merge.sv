// Completion merge

module zae_cpl_merge
  import zae_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // partitions
  input  logic [CHANNELS-1:0]               part_valid,
  input  logic [CHANNELS-1:0][TAG_W-1:0]    part_tag,
  input  logic [CHANNELS-1:0][WP_W-1:0]     part_offset,
  input  logic [CHANNELS-1:0][STATUS_W-1:0] part_status,
  output logic [CHANNELS-1:0]               part_ready,

  // error completions of the host ingress
  input  logic                              error_valid,
  input  logic [TAG_W-1:0]                  error_tag,
  input  logic [STATUS_W-1:0]               error_status,
  output logic                              error_ready,

  // tracker credits back to the host ingress
  output logic [CHANNELS-1:0]               credit_return,

  // completion port
  output logic                              cpl_valid,
  input  logic                              cpl_ready,
  output logic [TAG_W-1:0]                  cpl_tag,
  output logic [WP_W-1:0]                   cpl_offset,
  output logic [STATUS_W-1:0]               cpl_status
);

  localparam int DEPTH = 4;
  localparam int SOURCES = CHANNELS + 1;
  localparam int ITEM_W = TAG_W + WP_W + STATUS_W;
  localparam int ERROR_W = TAG_W + STATUS_W;

  // spine registers
  logic [CHANNELS-1:0]             column_valid;
  logic [CHANNELS-1:0][ITEM_W-1:0] column_item;

  // buffers with one-hot pointers
  logic [CHANNELS-1:0][DEPTH-1:0]  write_pointer;
  logic [CHANNELS-1:0][DEPTH-1:0]  read_pointer;
  logic [CHANNELS-1:0][2:0]        count;
  logic [CHANNELS-1:0][ITEM_W-1:0] head;

  logic [1:0][ERROR_W-1:0]         error_buffer;
  logic                            error_write;
  logic                            error_read;
  logic [1:0]                      error_count;

  // arbitration
  logic [SOURCES-1:0]              request;
  logic [SOURCES-1:0]              after;
  logic [SOURCES-1:0]              masked;
  logic [SOURCES-1:0]              first_masked;
  logic [SOURCES-1:0]              first_all;
  logic                            seen_masked;
  logic                            seen_all;
  logic [SOURCES-1:0]              grant;
  logic [3:0]                      grant_index;
  logic [3:0]                      pointer;
  logic [ITEM_W-1:0]               selected;
  logic                            take;

  // port register and skid entry
  logic                            held;
  logic                            port_fill;
  logic                            port_clk;
  logic                            skid_valid;
  logic [ITEM_W-1:0]               skid_item;
  logic                            skid_clk;

  // register each partition's completion in the spine
  always_ff @(posedge clk) begin
    if (!rst_n)
      column_valid <= '0;
    else
      column_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CHANNELS; k++)
      column_item[k] <= {part_tag[k], part_offset[k], part_status[k]};
  end

  // A completion taken into the buffer returns its tracker credit.
  assign credit_return = column_valid;

  // Raise cpl_ready only while the buffer and the spine register are empty.
  // Four completions can follow the last cycle of a high cpl_ready, two on
  // the wires and pins and two that the partition sends after seeing it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_ready <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++)
        part_ready[k] <= (count[k] == '0) && !column_valid[k];
    end
  end

  // Buffer each partition's completions. Entries load through one clock
  // gate each, and the head is read out by the one-hot read pointer.
  for (genvar k = 0; k < CHANNELS; k++) begin : g_buffer
    logic [DEPTH-1:0][ITEM_W-1:0] entry_read;

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic              entry_clk;
      logic [ITEM_W-1:0] entry;

      zae_clock_gate u_gate (
        .clk       (clk),
        .enable    (column_valid[k] && write_pointer[k][e]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= column_item[k];
      end

      assign entry_read[e] = {ITEM_W{read_pointer[k][e]}} & entry;
    end

    always_comb begin
      head[k] = '0;
      for (int e = 0; e < DEPTH; e++)
        head[k] |= entry_read[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < CHANNELS; k++) begin
        write_pointer[k] <= DEPTH'(1);
        read_pointer[k] <= DEPTH'(1);
        count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (column_valid[k])
          write_pointer[k] <= {write_pointer[k][DEPTH-2:0], write_pointer[k][DEPTH-1]};
        if (take && grant[k])
          read_pointer[k] <= {read_pointer[k][DEPTH-2:0], read_pointer[k][DEPTH-1]};
        count[k] <= count[k] + 3'(column_valid[k]) - 3'(take && grant[k]);
      end
    end
  end

  // buffer the error completions
  assign error_ready = (error_count != 2'd2);
  assign error_write = error_valid && error_ready;
  assign error_read = take && grant[CHANNELS];

  always_ff @(posedge clk) begin
    if (error_write) begin
      if (error_count == 2'd0 || (error_count == 2'd1 && error_read))
        error_buffer[0] <= {error_tag, error_status};
      else
        error_buffer[1] <= {error_tag, error_status};
    end
    if (error_read && error_count == 2'd2)
      error_buffer[0] <= error_buffer[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      error_count <= '0;
    else
      error_count <= error_count + 2'(error_write) - 2'(error_read);
  end

  // grant round-robin, starting after the last granted source
  always_comb begin
    for (int k = 0; k < CHANNELS; k++)
      request[k] = (count[k] != '0);
    request[CHANNELS] = (error_count != '0);
    for (int i = 0; i < SOURCES; i++)
      after[i] = (4'(i) > pointer);
    masked = request & after;
    seen_masked = 1'b0;
    seen_all = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      first_masked[i] = masked[i] && !seen_masked;
      first_all[i] = request[i] && !seen_all;
      seen_masked = seen_masked || masked[i];
      seen_all = seen_all || request[i];
    end
    grant = seen_masked ? first_masked : first_all;
  end

  always_comb begin
    grant_index = '0;
    selected = {ITEM_W{grant[CHANNELS]}}
               & {error_buffer[0][ERROR_W-1:STATUS_W], WP_W'(0), error_buffer[0][STATUS_W-1:0]};
    for (int i = 0; i < SOURCES; i++)
      grant_index |= {4{grant[i]}} & 4'(i);
    for (int k = 0; k < CHANNELS; k++)
      selected |= {ITEM_W{grant[k]}} & head[k];
  end

  // Take a completion whenever the skid entry is free. The choice and the
  // buffers thus never wait on cpl_ready, which only reaches the port
  // register and the skid entry.
  assign take = !skid_valid && (|request);

  always_ff @(posedge clk) begin
    if (!rst_n)
      pointer <= 4'(SOURCES - 1);
    else if (take)
      pointer <= grant_index;
  end

  // The port register takes the skid entry first, else the new completion.
  // One that finds the port held waits in the skid entry.
  assign held = cpl_valid && !cpl_ready;
  assign port_fill = !held && (skid_valid || take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      cpl_valid <= held || skid_valid || take;
      skid_valid <= held && (skid_valid || take);
    end
  end

  zae_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_item <= selected;
  end

  zae_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_fill),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    {cpl_tag, cpl_offset, cpl_status} <= skid_valid ? skid_item : selected;
  end

endmodule
