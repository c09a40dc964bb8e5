// DRAM writer

module zae_dram_writer
  import zae_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // partition flush data
  input  logic [CHANNELS-1:0]             fl_grant,
  input  logic [CHANNELS-1:0]             fl_valid,
  input  logic [CHANNELS-1:0]             fl_last,
  input  logic [CHANNELS-1:0][DATA_W-1:0] fl_data,
  output logic                            fl_stall,

  // run state for the flush arbiter
  output logic                            run,

  // write responses to the partitions, one register set per column
  output logic [CHANNELS-1:0]             fl_resp_valid,
  output logic [3:0][1:0]                 fl_resp_slot,
  output logic [3:0]                      fl_resp_error,

  // address queue
  output logic                            aw_room,
  input  logic                            aw_push,
  input  logic [AWID_W-1:0]               aw_id,
  input  logic [CHUNK_OFF_W-1:0]          aw_offset,
  input  logic [10:0]                     dram_base,

  // DRAM write port
  output logic                            dram_awvalid,
  input  logic                            dram_awready,
  output logic [ADDR_W-1:0]               dram_awaddr,
  output logic [7:0]                      dram_awlen,
  output logic [2:0]                      dram_awsize,
  output logic [1:0]                      dram_awburst,
  output logic [AWID_W-1:0]               dram_awid,
  output logic                            dram_wvalid,
  input  logic                            dram_wready,
  output logic [DATA_W-1:0]               dram_wdata,
  output logic [DATA_W/8-1:0]             dram_wstrb,
  output logic                            dram_wlast,
  input  logic                            dram_bvalid,
  output logic                            dram_bready,
  input  logic [1:0]                      dram_bresp,
  input  logic [AWID_W-1:0]               dram_bid
);

  localparam int ROW = CHANNELS / 2;
  localparam int BUFFER = 3;
  localparam int AW_W = AWID_W + CHUNK_OFF_W;

  // column output models
  logic [ROW-1:0]              grant_q;
  logic [ROW-1:0]              pend_valid;
  logic [ROW-1:0][2:0]         pend_count;
  logic [ROW-1:0]              start;
  logic [ROW-1:0]              column_in;
  logic [ROW-1:0]              column_end;
  logic [ROW-1:0]              column_valid;

  // collection chain, one stage for each column west of the east buffer
  logic [ROW-2:0]              stage_valid;
  logic [ROW-2:0]              stage_last;
  logic [ROW-2:0][DATA_W-1:0]  stage_data;
  logic [ROW-2:0]              stage_load;
  logic [ROW-2:0]              stage_clk;

  // east buffer and W port register
  logic                        arrive;
  logic                        held;
  logic                        port_fill;
  logic                        port_ready;
  logic                        port_clk;
  logic                        buffer_empty;
  logic [BUFFER-1:0]           write_pointer;
  logic [BUFFER-1:0]           read_pointer;
  logic [BUFFER-1:0]           filled;
  logic [BUFFER-1:0]           filled_up;
  logic [BUFFER-1:0]           filled_down;
  logic [BUFFER-1:0]           filled_ready;
  logic [BUFFER-1:0]           filled_stalled;
  logic [BUFFER-1:0]           read_rotated;
  logic [BUFFER-1:0]           read_ready;
  logic [BUFFER-1:0]           read_stalled;
  logic [2:0]                  occupancy;
  logic [BUFFER-1:0][DATA_W:0] out_entry;
  logic [DATA_W:0]             head;
  logic                        stall_next;
  logic                        east_valid;
  logic [DATA_W:0]             east_beat;

  // address queue
  logic [1:0][AW_W-1:0]        aw_queue;
  logic [1:0]                  aw_count;
  logic                        aw_load;
  logic [AW_W-1:0]             aw_head;

  // write responses
  logic                        resp_valid;
  logic [AWID_W-1:0]           resp_id;
  logic                        resp_error;

  // Stall on the worst case, in which the buffer takes the beat arriving now
  // and one more at the next run edge, which can still pass before the stall
  // takes effect. The port register and three entries then keep the port busy
  // at full rate without a stall. The arrival at this edge is counted as it
  // is, not assumed, because a stall raised for a gap between two bursts
  // would empty the buffer one beat into the next burst.
  always_comb begin
    occupancy = 3'(dram_wvalid);
    for (int e = 0; e < BUFFER; e++)
      occupancy += 3'(filled[e]);
  end

  assign stall_next = (occupancy + 3'(arrive) + 3'(!fl_stall)) > 3'(BUFFER);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_stall <= 1'b0;
      run <= 1'b1;
    end else begin
      fl_stall <= stall_next;
      run <= !fl_stall;
    end
  end

  // Follow each column's flush output from its grants. The interface fixes
  // the run edge of every beat after a grant, so column_valid is a register
  // that equals the column's fl_valid pins. The clock gate enables below
  // start at it and at other registers of this unit, never at a partition
  // pin or a top input. A gate is clocked about 300 ps ahead of its
  // registers, and an enable from the partition edge misses setup.
  for (genvar c = 0; c < ROW; c++) begin : g_column
    assign column_in[c] = fl_valid[c] || fl_valid[c + ROW];
    assign column_end[c] = (fl_valid[c] && fl_last[c]) || (fl_valid[c + ROW] && fl_last[c + ROW]);
    assign start[c] = pend_valid[c] && run && pend_count[c] == 3'(FL_LATENCY - 1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_q[c] <= 1'b0;
        pend_valid[c] <= 1'b0;
        pend_count[c] <= 3'd0;
        column_valid[c] <= 1'b0;
      end else begin
        grant_q[c] <= fl_grant[c] || fl_grant[c + ROW];
        if (grant_q[c]) begin
          pend_valid[c] <= 1'b1;
          pend_count[c] <= run ? 3'd1 : 3'd0;
        end else if (start[c]) begin
          pend_valid[c] <= 1'b0;
        end else if (pend_valid[c] && run) begin
          pend_count[c] <= pend_count[c] + 3'd1;
        end
        if (run)
          column_valid[c] <= start[c] || (column_in[c] && !column_end[c]);
        else
          column_valid[c] <= column_in[c];
      end
    end
  end

  // Collect the flush beats west to east, one stage per column, loading at
  // run edges only, in step with the partitions' output registers. The east
  // buffer takes the last column itself, so a beat of column c reaches the
  // buffer 4 - c run edges after its partition loaded it.
  for (genvar c = 0; c < ROW - 1; c++) begin : g_stage
    logic west_valid;
    logic west_last;
    logic [DATA_W-1:0] west_data;

    if (c == 0) begin : g_first
      assign west_valid = 1'b0;
      assign west_last = 1'b0;
      assign west_data = '0;
    end else begin : g_next
      assign west_valid = stage_valid[c-1];
      assign west_last = stage_last[c-1];
      assign west_data = stage_data[c-1];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        stage_valid[c] <= 1'b0;
      else if (run)
        stage_valid[c] <= column_valid[c] || west_valid;
    end

    assign stage_load[c] = run && (column_valid[c] || west_valid);

    zae_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load[c]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[c])
    );

    always_ff @(posedge stage_clk[c]) begin
      stage_last[c] <= column_end[c] || (west_valid && west_last);
      stage_data[c] <= ({DATA_W{fl_valid[c]}} & fl_data[c])
                       | ({DATA_W{fl_valid[c + ROW]}} & fl_data[c + ROW])
                       | ({DATA_W{west_valid}} & west_data);
    end
  end

  // select the beat arriving at the east buffer
  assign east_valid = column_valid[ROW-1] || stage_valid[ROW-2];
  assign east_beat = ({(DATA_W + 1){fl_valid[ROW-1]}} & {fl_last[ROW-1], fl_data[ROW-1]})
                     | ({(DATA_W + 1){fl_valid[CHANNELS-1]}} & {fl_last[CHANNELS-1], fl_data[CHANNELS-1]})
                     | ({(DATA_W + 1){stage_valid[ROW-2]}} & {stage_last[ROW-2], stage_data[ROW-2]});

  // The ready pin reaches the port register's data, the read pointer, the
  // count and the valid flag, but no clock gate enable. The buffer is empty
  // whenever the port is. A beat that finds it empty goes straight to the
  // port, and both pointers pass over its entry.
  assign arrive = run && east_valid;
  assign held = dram_wvalid && !dram_wready;
  assign buffer_empty = !filled[0];
  assign port_fill = !held && (arrive || !buffer_empty);
  assign port_ready = arrive || !buffer_empty;

  // count the buffered beats, bit k high while more than k wait
  assign filled_up = {filled[BUFFER-2:0], 1'b1};
  assign filled_down = {1'b0, filled[BUFFER-1:1]};

  // Work out the count and the read pointer for both levels of the ready
  // pin. The pin comes late in the cycle and also drives the whole W port
  // register, so below it only selects between the two.
  assign filled_ready = arrive ? filled : filled_down;
  assign filled_stalled = !dram_wvalid ? filled_ready : (arrive ? filled_up : filled);
  assign read_rotated = {read_pointer[BUFFER-2:0], read_pointer[BUFFER-1]};
  assign read_ready = port_ready ? read_rotated : read_pointer;
  assign read_stalled = (port_ready && !dram_wvalid) ? read_rotated : read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= BUFFER'(1);
      read_pointer <= BUFFER'(1);
      filled <= '0;
      dram_wvalid <= 1'b0;
    end else begin
      if (arrive)
        write_pointer <= {write_pointer[BUFFER-2:0], write_pointer[BUFFER-1]};
      read_pointer <= dram_wready ? read_ready : read_stalled;
      filled <= dram_wready ? filled_ready : filled_stalled;
      dram_wvalid <= dram_wready ? port_ready : (dram_wvalid || port_ready);
    end
  end

  // Write the arriving beat into the entry at the write pointer, whether
  // or not the port takes it. Only the ready pin tells which, and the entry
  // that a beat passes over is never read.
  for (genvar e = 0; e < BUFFER; e++) begin : g_buffer
    logic entry_clk;

    zae_clock_gate u_gate (
      .clk       (clk),
      .enable    (arrive && write_pointer[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [DATA_W:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= east_beat;
    end

    assign out_entry[e] = {(DATA_W + 1){read_pointer[e]}} & entry;
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < BUFFER; e++)
      head |= out_entry[e];
  end

  // Clock the W port register whenever it may take a beat, and hold the
  // beat in its data path while the port stalls, so that the ready pin
  // reaches no clock gate.
  zae_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (held)
      dram_wdata <= dram_wdata;
    else if (buffer_empty)
      dram_wdata <= east_beat[DATA_W-1:0];
    else
      dram_wdata <= head[DATA_W-1:0];
  end

  // Reset the last flag, which is a control output and must be known before
  // the first beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_wlast <= 1'b0;
    end else if (port_fill) begin
      dram_wlast <= buffer_empty ? east_beat[DATA_W] : head[DATA_W];
    end
  end

  assign dram_wstrb = '1;

  // Load the AW register only while it is empty, so that the ready pin
  // drives awvalid alone. Each accepted address costs one idle cycle, far
  // below the rate of one burst in 64 cycles.
  assign aw_room = (aw_count != 2'd2);
  assign aw_load = !dram_awvalid;
  assign aw_head = (aw_count != '0) ? aw_queue[0] : {aw_id, aw_offset};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dram_awvalid <= 1'b0;
      aw_count <= '0;
    end else begin
      if (aw_load)
        dram_awvalid <= (aw_count != '0) || aw_push;
      else if (dram_awready)
        dram_awvalid <= 1'b0;
      if (aw_load && aw_count != '0)
        aw_count <= aw_count - 2'd1 + 2'(aw_push);
      else if (!aw_load && aw_push)
        aw_count <= aw_count + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load && aw_count != '0) begin
      aw_queue[0] <= aw_queue[1];
      if (aw_push)
        aw_queue[aw_count - 2'd1] <= {aw_id, aw_offset};
    end else if (!aw_load && aw_push) begin
      aw_queue[aw_count] <= {aw_id, aw_offset};
    end
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      dram_awid <= aw_head[AW_W-1:CHUNK_OFF_W];
      dram_awaddr <= {dram_base, aw_head, 11'd0};
    end
  end

  assign dram_awlen = 8'd63;
  assign dram_awsize = 3'd5;
  assign dram_awburst = 2'd1;

  // write responses, port register then column registers
  always_ff @(posedge clk) begin
    if (!rst_n)
      dram_bready <= 1'b0;
    else
      dram_bready <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      resp_valid <= 1'b0;
    else
      resp_valid <= dram_bvalid && dram_bready;
  end

  always_ff @(posedge clk) begin
    resp_id <= dram_bid;
    resp_error <= dram_bresp[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_resp_valid <= '0;
    end else begin
      for (int k = 0; k < CHANNELS; k++)
        fl_resp_valid[k] <= resp_valid && (resp_id[AWID_W-1:2] == 3'(k));
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < ROW; c++) begin
      if (resp_valid && resp_id[3:2] == 2'(c)) begin
        fl_resp_slot[c] <= resp_id[1:0];
        fl_resp_error[c] <= resp_error;
      end
    end
  end

  // check the column models against the partitions
  column_model: assert property (@(posedge clk) disable iff (!rst_n)
    column_valid == column_in);

endmodule
