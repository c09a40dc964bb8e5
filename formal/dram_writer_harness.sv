// DRAM writer proof harness

module dram_writer_harness
  import zae_pkg::*;
#(
  // column of the partition that sends the bursts
  parameter int COLUMN = 0,
  // 1 to let a burst skip run edges, against the flush contract
  parameter bit INNER_GAPS = 1'b0
) (
  input  logic clk,
  input  logic start_try,
  input  logic skip_try,
  input  logic wready
);

  localparam int ROW = CHANNELS / 2;

  logic started = 1'b0;
  logic rst_n;

  // hold reset in the first cycle
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  // Partition output register: a grant loads its first beat at run edge
  // FL_LATENCY after the edge that captures it and one beat at every run
  // edge after that up to the 64th. Grants come at least 64 run edges apart,
  // with any gap.
  logic                            run;
  logic                            grant;
  logic                            grant_q;
  logic                            pend_valid;
  logic [2:0]                      pend_count;
  logic                            start;
  logic                            source_valid;
  logic [5:0]                      source_count;
  logic                            source_last;
  logic [CHANNELS-1:0]             fl_grant;
  logic [CHANNELS-1:0]             fl_valid;
  logic [CHANNELS-1:0]             fl_last;
  logic [CHANNELS-1:0][DATA_W-1:0] fl_data;

  assign source_last = source_valid && source_count == 6'd63;
  assign grant = start_try && !grant_q && !pend_valid && !(source_valid && source_count < 6'd56);
  assign start = pend_valid && run && pend_count == 3'(FL_LATENCY - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= 1'b0;
      pend_valid <= 1'b0;
      pend_count <= 3'd0;
    end else begin
      grant_q <= grant;
      if (grant_q) begin
        pend_valid <= 1'b1;
        pend_count <= run ? 3'd1 : 3'd0;
      end else if (start) begin
        pend_valid <= 1'b0;
      end else if (pend_valid && run) begin
        pend_count <= pend_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      source_count <= 6'd0;
    end else if (run) begin
      if (INNER_GAPS && skip_try && (source_valid ? !source_last : source_count != 6'd0)) begin
        source_valid <= !source_valid;
        if (source_valid) begin
          source_count <= source_count + 6'd1;
        end
      end else if (source_valid && !source_last) begin
        source_count <= source_count + 6'd1;
      end else begin
        source_valid <= start;
        source_count <= 6'd0;
      end
    end
  end

  always_comb begin
    fl_grant = '0;
    fl_grant[COLUMN] = grant;
  end

  always_comb begin
    fl_valid = '0;
    fl_last = '0;
    fl_valid[COLUMN] = source_valid;
    fl_last[COLUMN] = source_last;
    fl_data = '0;
  end

  logic                  fl_stall;
  logic [CHANNELS-1:0]   fl_resp_valid;
  logic [3:0][1:0]       fl_resp_slot;
  logic [3:0]            fl_resp_error;
  logic                  aw_room;
  logic                  dram_awvalid;
  logic [ADDR_W-1:0]     dram_awaddr;
  logic [7:0]            dram_awlen;
  logic [2:0]            dram_awsize;
  logic [1:0]            dram_awburst;
  logic [AWID_W-1:0]     dram_awid;
  logic                  dram_wvalid;
  logic [DATA_W-1:0]     dram_wdata;
  logic [DATA_W/8-1:0]   dram_wstrb;
  logic                  dram_wlast;
  logic                  dram_bready;

  zae_dram_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .fl_grant      (fl_grant),
    .fl_valid      (fl_valid),
    .fl_last       (fl_last),
    .fl_data       (fl_data),
    .fl_stall      (fl_stall),
    .run           (run),
    .fl_resp_valid (fl_resp_valid),
    .fl_resp_slot  (fl_resp_slot),
    .fl_resp_error (fl_resp_error),
    .aw_room       (aw_room),
    .aw_push       (1'b0),
    .aw_id         ('0),
    .aw_offset     ('0),
    .dram_base     ('0),
    .dram_awvalid  (dram_awvalid),
    .dram_awready  (1'b0),
    .dram_awaddr   (dram_awaddr),
    .dram_awlen    (dram_awlen),
    .dram_awsize   (dram_awsize),
    .dram_awburst  (dram_awburst),
    .dram_awid     (dram_awid),
    .dram_wvalid   (dram_wvalid),
    .dram_wready   (wready),
    .dram_wdata    (dram_wdata),
    .dram_wstrb    (dram_wstrb),
    .dram_wlast    (dram_wlast),
    .dram_bvalid   (1'b0),
    .dram_bready   (dram_bready),
    .dram_bresp    (2'b00),
    .dram_bid      ('0)
  );

  // count the beats of the burst at the port
  logic [5:0] port_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_count <= 6'd0;
    end else if (dram_wvalid && wready) begin
      port_count <= port_count + 6'd1;
    end
  end

  // check that the port never idles inside a burst while wready is high
  no_bubble: assert property (@(posedge clk) disable iff (!rst_n)
    !(wready && !dram_wvalid && port_count != 6'd0));

  // check that no beat arrives while the port register and the buffer are full
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(u_writer.arrive && u_writer.held && u_writer.filled[2]));

endmodule
