// Zone append engine

module zae_top
  import zae_pkg::*;
(
  // clocks and resets
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  // host append
  input  logic                   host_cmd_valid,
  output logic                   host_cmd_ready,
  input  logic [ZONE_W-1:0]      host_cmd_zone,
  input  logic [TAG_W-1:0]       host_cmd_tag,
  input  logic [SECT_W-1:0]      host_cmd_sectors,
  input  logic                   host_data_tvalid,
  output logic                   host_data_tready,
  input  logic [DATA_W-1:0]      host_data_tdata,
  input  logic                   host_data_tlast,

  // completions
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [TAG_W-1:0]       cpl_tag,
  output logic [WP_W-1:0]        cpl_offset,
  output logic [STATUS_W-1:0]    cpl_status,

  // DRAM write port
  output logic                   dram_awvalid,
  input  logic                   dram_awready,
  output logic [ADDR_W-1:0]      dram_awaddr,
  output logic [7:0]             dram_awlen,
  output logic [2:0]             dram_awsize,
  output logic [1:0]             dram_awburst,
  output logic [AWID_W-1:0]      dram_awid,
  output logic                   dram_wvalid,
  input  logic                   dram_wready,
  output logic [DATA_W-1:0]      dram_wdata,
  output logic [DATA_W/8-1:0]    dram_wstrb,
  output logic                   dram_wlast,
  input  logic                   dram_bvalid,
  output logic                   dram_bready,
  input  logic [1:0]             dram_bresp,
  input  logic [AWID_W-1:0]      dram_bid,

  // program-complete events
  input  logic                   pgm_valid,
  input  logic [2:0]             pgm_channel,
  input  logic [1:0]             pgm_slot,
  input  logic [UNIT_W-1:0]      pgm_unit,

  // register ring
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic [3:0]             ring_in_node,
  input  logic [7:0]             ring_in_addr,
  input  logic [31:0]            ring_in_wdata,
  output logic                   ring_out_valid,
  output logic                   ring_out_error,
  output logic [31:0]            ring_out_rdata,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [TOP_CHAINS-1:0]  scan_in,
  output logic [TOP_CHAINS-1:0]  scan_out
);

  localparam int ROW = CHANNELS / 2;
  localparam int CLK_CHAINS = CHANNEL_CHAINS - 1;
  localparam int TOP_RING_CHAIN = TOP_CHAINS - 1;

  // resets
  logic                                 core_rst_n;
  logic [ROW-1:0]                       column_rst_n;
  logic                                 ring_core_rst_n;
  logic [ROW-1:0]                       column_ring_rst_n;

  // zone map
  logic                                 lookup_valid;
  logic [ZONE_W-1:0]                    lookup_zone;
  logic                                 lookup_flush;
  logic                                 result_valid;
  logic                                 result_hit;
  logic [4:0]                           result_entry;
  logic [1:0]                           result_state;
  logic [WP_W-1:0]                      result_capacity;
  logic [ZONE_W-1:0]                    result_zone;
  logic                                 update_valid;
  logic [4:0]                           update_entry;
  logic [WP_W-1:0]                      update_capacity;
  logic                                 update_finishing;
  logic                                 finish_valid;
  logic [4:0]                           finish_entry;
  logic                                 map_valid;
  logic [1:0]                           map_kind;
  logic [4:0]                           map_entry;
  logic [ZONE_W-1:0]                    map_data;
  logic                                 map_allow;
  logic                                 map_done;
  logic                                 map_refused;
  logic                                 map_finish;
  logic                                 map_read;

  // registers
  logic [CHANNELS-1:0]                  offline;
  logic [10:0]                          dram_base;
  logic [CHANNELS-1:0][6:0]             credits;
  logic                                 tlast_error;
  logic                                 tlast_clear;

  // completions
  logic [CHANNELS-1:0]                  credit_return;
  logic                                 error_valid;
  logic [TAG_W-1:0]                     error_tag;
  logic [STATUS_W-1:0]                  error_status;
  logic                                 error_ready;

  // broadcast bus, index c is the input of column c and ROW its east end
  logic [ROW:0][CHANNELS-1:0]           bus_valid;
  logic [ROW:0]                         bus_finish;
  logic [ROW:0]                         bus_first;
  logic [ROW:0]                         bus_last;
  logic [ROW:0][1:0]                    bus_slot;
  logic [ROW:0][TAG_W-1:0]              bus_tag;
  logic [ROW:0][SECT_W-1:0]             bus_sectors;
  logic [ROW:0][DATA_W-1:0]             bus_data;
  logic [ROW-1:0][1:0]                  column_offline;
  logic [ROW-1:0][1:0]                  column_stop;
  logic [ROW-1:0][1:0]                  column_stop_q;
  logic [CHANNELS-1:0]                  stop;

  // partition ports
  logic [CHANNELS-1:0]                  bc_stop;
  logic [CHANNELS-1:0]                  fl_req;
  logic [CHANNELS-1:0][1:0]             fl_req_slot;
  logic [CHANNELS-1:0][CHUNK_OFF_W-1:0] fl_req_offset;
  logic [CHANNELS-1:0]                  fl_grant;
  logic                                 fl_stall;
  logic [CHANNELS-1:0]                  fl_valid;
  logic [CHANNELS-1:0]                  fl_last;
  logic [CHANNELS-1:0][DATA_W-1:0]      fl_data;
  logic [CHANNELS-1:0]                  fl_resp_valid;
  logic [ROW-1:0][1:0]                  fl_resp_slot;
  logic [ROW-1:0]                       fl_resp_error;
  logic [CHANNELS-1:0]                  ev_valid;
  logic [ROW-1:0][1:0]                  ev_slot;
  logic [ROW-1:0][UNIT_W-1:0]           ev_unit;
  logic [CHANNELS-1:0]                  part_cpl_valid;
  logic [CHANNELS-1:0][TAG_W-1:0]       part_cpl_tag;
  logic [CHANNELS-1:0][WP_W-1:0]        part_cpl_offset;
  logic [CHANNELS-1:0][STATUS_W-1:0]    part_cpl_status;
  logic [CHANNELS-1:0]                  part_cpl_ready;

  // flush control
  logic                                 run;
  logic                                 aw_room;
  logic                                 aw_push;
  logic [AWID_W-1:0]                    aw_id;
  logic [CHUNK_OFF_W-1:0]               aw_offset;

  // ring chain, index k is the input of channel k and CHANNELS the return
  logic [CHANNELS:0]                    chain_valid;
  logic [CHANNELS:0]                    chain_resp;
  logic [CHANNELS:0]                    chain_write;
  logic [CHANNELS:0]                    chain_error;
  logic [CHANNELS:0][3:0]               chain_node;
  logic [CHANNELS:0][7:0]               chain_addr;
  logic [CHANNELS:0][31:0]              chain_data;
  logic [CHANNELS:0]                    chain_scan;

  // reset entry
  zae_reset_sync u_reset_sync (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .core_rst_n        (core_rst_n),
    .column_rst_n      (column_rst_n),
    .ring_core_rst_n   (ring_core_rst_n),
    .column_ring_rst_n (column_ring_rst_n)
  );

  // west end
  zae_host_ingress u_host_ingress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .host_cmd_valid   (host_cmd_valid),
    .host_cmd_ready   (host_cmd_ready),
    .host_cmd_zone    (host_cmd_zone),
    .host_cmd_tag     (host_cmd_tag),
    .host_cmd_sectors (host_cmd_sectors),
    .host_data_tvalid (host_data_tvalid),
    .host_data_tready (host_data_tready),
    .host_data_tdata  (host_data_tdata),
    .host_data_tlast  (host_data_tlast),
    .lookup_valid     (lookup_valid),
    .lookup_zone      (lookup_zone),
    .lookup_flush     (lookup_flush),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_entry     (result_entry),
    .result_state     (result_state),
    .result_capacity  (result_capacity),
    .update_valid     (update_valid),
    .update_entry     (update_entry),
    .update_capacity  (update_capacity),
    .update_finishing (update_finishing),
    .finish_valid     (finish_valid),
    .finish_entry     (finish_entry),
    .ring_valid       (map_valid),
    .ring_kind        (map_kind),
    .ring_allow       (map_allow),
    .ring_finish      (map_finish),
    .ring_entry       (map_entry),
    .offline          (offline),
    .credits          (credits),
    .tlast_error      (tlast_error),
    .tlast_clear      (tlast_clear),
    .credit_return    (credit_return),
    .error_valid      (error_valid),
    .error_tag        (error_tag),
    .error_status     (error_status),
    .error_ready      (error_ready),
    .bus_valid        (bus_valid[0]),
    .bus_finish       (bus_finish[0]),
    .bus_first        (bus_first[0]),
    .bus_last         (bus_last[0]),
    .bus_slot         (bus_slot[0]),
    .bus_tag          (bus_tag[0]),
    .bus_sectors      (bus_sectors[0]),
    .bus_data         (bus_data[0]),
    .stop             (stop)
  );

  zae_zone_map u_zone_map (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .lookup_valid     (lookup_valid),
    .lookup_zone      (lookup_zone),
    .lookup_flush     (lookup_flush),
    .result_valid     (result_valid),
    .result_hit       (result_hit),
    .result_entry     (result_entry),
    .result_state     (result_state),
    .result_capacity  (result_capacity),
    .result_zone      (result_zone),
    .update_valid     (update_valid),
    .update_entry     (update_entry),
    .update_capacity  (update_capacity),
    .update_finishing (update_finishing),
    .finish_valid     (finish_valid),
    .finish_entry     (finish_entry),
    .ring_valid       (map_valid),
    .ring_kind        (map_kind),
    .ring_entry       (map_entry),
    .ring_data        (map_data),
    .ring_allow       (map_allow),
    .ring_done        (map_done),
    .ring_refused     (map_refused),
    .ring_finish      (map_finish),
    .read_request     (map_read),
    .read_entry       (map_entry)
  );

  zae_cpl_merge u_cpl_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .part_valid    (part_cpl_valid),
    .part_tag      (part_cpl_tag),
    .part_offset   (part_cpl_offset),
    .part_status   (part_cpl_status),
    .part_ready    (part_cpl_ready),
    .error_valid   (error_valid),
    .error_tag     (error_tag),
    .error_status  (error_status),
    .error_ready   (error_ready),
    .credit_return (credit_return),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_tag       (cpl_tag),
    .cpl_offset    (cpl_offset),
    .cpl_status    (cpl_status)
  );

  // broadcast stage per column
  for (genvar c = 0; c < ROW; c++) begin : g_column
    zae_broadcast_stage #(
      .COLUMN (c)
    ) u_broadcast (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .in_valid       (bus_valid[c]),
      .in_finish      (bus_finish[c]),
      .in_first       (bus_first[c]),
      .in_last        (bus_last[c]),
      .in_slot        (bus_slot[c]),
      .in_tag         (bus_tag[c]),
      .in_sectors     (bus_sectors[c]),
      .in_data        (bus_data[c]),
      .out_valid      (bus_valid[c+1]),
      .out_finish     (bus_finish[c+1]),
      .out_first      (bus_first[c+1]),
      .out_last       (bus_last[c+1]),
      .out_slot       (bus_slot[c+1]),
      .out_tag        (bus_tag[c+1]),
      .out_sectors    (bus_sectors[c+1]),
      .out_data       (bus_data[c+1]),
      .offline        (offline),
      .column_offline (column_offline[c]),
      .column_stop    (column_stop[c]),
      .stop_q         (column_stop_q[c])
    );

    assign column_stop[c] = {bc_stop[c + ROW], bc_stop[c]};
    assign stop[c] = column_stop_q[c][0];
    assign stop[c + ROW] = column_stop_q[c][1];
  end

  // east end
  zae_flush_arbiter u_flush_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .fl_req        (fl_req),
    .fl_req_slot   (fl_req_slot),
    .fl_req_offset (fl_req_offset),
    .fl_grant      (fl_grant),
    .run           (run),
    .stall         (fl_stall),
    .aw_room       (aw_room),
    .aw_push       (aw_push),
    .aw_id         (aw_id),
    .aw_offset     (aw_offset)
  );

  zae_dram_writer u_dram_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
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
    .aw_push       (aw_push),
    .aw_id         (aw_id),
    .aw_offset     (aw_offset),
    .dram_base     (dram_base),
    .dram_awvalid  (dram_awvalid),
    .dram_awready  (dram_awready),
    .dram_awaddr   (dram_awaddr),
    .dram_awlen    (dram_awlen),
    .dram_awsize   (dram_awsize),
    .dram_awburst  (dram_awburst),
    .dram_awid     (dram_awid),
    .dram_wvalid   (dram_wvalid),
    .dram_wready   (dram_wready),
    .dram_wdata    (dram_wdata),
    .dram_wstrb    (dram_wstrb),
    .dram_wlast    (dram_wlast),
    .dram_bvalid   (dram_bvalid),
    .dram_bready   (dram_bready),
    .dram_bresp    (dram_bresp),
    .dram_bid      (dram_bid)
  );

  // north edge
  zae_event_dist u_event_dist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .pgm_valid   (pgm_valid),
    .pgm_channel (pgm_channel),
    .pgm_slot    (pgm_slot),
    .pgm_unit    (pgm_unit),
    .ev_valid    (ev_valid),
    .ev_slot     (ev_slot),
    .ev_unit     (ev_unit)
  );

  // south side of the spine centre
  zae_ring_root u_ring_root (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_core_rst_n),
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_node    (ring_in_node),
    .ring_in_addr    (ring_in_addr),
    .ring_in_wdata   (ring_in_wdata),
    .ring_out_valid  (ring_out_valid),
    .ring_out_error  (ring_out_error),
    .ring_out_rdata  (ring_out_rdata),
    .chain_out_valid (chain_valid[0]),
    .chain_out_resp  (chain_resp[0]),
    .chain_out_write (chain_write[0]),
    .chain_out_error (chain_error[0]),
    .chain_out_node  (chain_node[0]),
    .chain_out_addr  (chain_addr[0]),
    .chain_out_data  (chain_data[0]),
    .chain_in_valid  (chain_valid[CHANNELS]),
    .chain_in_resp   (chain_resp[CHANNELS]),
    .chain_in_error  (chain_error[CHANNELS]),
    .chain_in_data   (chain_data[CHANNELS]),
    .map_valid       (map_valid),
    .map_kind        (map_kind),
    .map_entry       (map_entry),
    .map_data        (map_data),
    .map_done        (map_done),
    .map_refused     (map_refused),
    .map_read        (map_read),
    .map_zone        (result_zone),
    .map_capacity    (result_capacity),
    .map_state       (result_state),
    .credits         (credits),
    .tlast_error     (tlast_error),
    .tlast_clear     (tlast_clear),
    .offline         (offline),
    .dram_base       (dram_base)
  );

  assign chain_scan[0] = scan_in[TOP_RING_CHAIN];

  // channel 0, column 0, south row
  zae_channel u_channel_0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[0]),
    .ring_rst_n     (column_ring_rst_n[0]),
    .bc_valid       (bus_valid[1][0]),
    .bc_finish      (bus_finish[1]),
    .bc_first       (bus_first[1]),
    .bc_last        (bus_last[1]),
    .bc_slot        (bus_slot[1]),
    .bc_tag         (bus_tag[1]),
    .bc_sectors     (bus_sectors[1]),
    .bc_data        (bus_data[1]),
    .bc_offline     (column_offline[0][0]),
    .bc_stop        (bc_stop[0]),
    .fl_req         (fl_req[0]),
    .fl_req_slot    (fl_req_slot[0]),
    .fl_req_offset  (fl_req_offset[0]),
    .fl_grant       (fl_grant[0]),
    .fl_stall       (fl_stall),
    .fl_valid       (fl_valid[0]),
    .fl_last        (fl_last[0]),
    .fl_data        (fl_data[0]),
    .fl_resp_valid  (fl_resp_valid[0]),
    .fl_resp_slot   (fl_resp_slot[0]),
    .fl_resp_error  (fl_resp_error[0]),
    .ev_valid       (ev_valid[0]),
    .ev_slot        (ev_slot[0]),
    .ev_unit        (ev_unit[0]),
    .cpl_valid      (part_cpl_valid[0]),
    .cpl_tag        (part_cpl_tag[0]),
    .cpl_offset     (part_cpl_offset[0]),
    .cpl_status     (part_cpl_status[0]),
    .cpl_ready      (part_cpl_ready[0]),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_resp   (chain_resp[0]),
    .ring_in_write  (chain_write[0]),
    .ring_in_error  (chain_error[0]),
    .ring_in_node   (chain_node[0]),
    .ring_in_addr   (chain_addr[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_resp  (chain_resp[1]),
    .ring_out_write (chain_write[1]),
    .ring_out_error (chain_error[1]),
    .ring_out_node  (chain_node[1]),
    .ring_out_addr  (chain_addr[1]),
    .ring_out_data  (chain_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_scan[0], scan_in[4:0]}),
    .scan_out       ({chain_scan[1], scan_out[4:0]})
  );

  // channel 1, column 1, south row
  zae_channel u_channel_1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[1]),
    .ring_rst_n     (column_ring_rst_n[1]),
    .bc_valid       (bus_valid[2][1]),
    .bc_finish      (bus_finish[2]),
    .bc_first       (bus_first[2]),
    .bc_last        (bus_last[2]),
    .bc_slot        (bus_slot[2]),
    .bc_tag         (bus_tag[2]),
    .bc_sectors     (bus_sectors[2]),
    .bc_data        (bus_data[2]),
    .bc_offline     (column_offline[1][0]),
    .bc_stop        (bc_stop[1]),
    .fl_req         (fl_req[1]),
    .fl_req_slot    (fl_req_slot[1]),
    .fl_req_offset  (fl_req_offset[1]),
    .fl_grant       (fl_grant[1]),
    .fl_stall       (fl_stall),
    .fl_valid       (fl_valid[1]),
    .fl_last        (fl_last[1]),
    .fl_data        (fl_data[1]),
    .fl_resp_valid  (fl_resp_valid[1]),
    .fl_resp_slot   (fl_resp_slot[1]),
    .fl_resp_error  (fl_resp_error[1]),
    .ev_valid       (ev_valid[1]),
    .ev_slot        (ev_slot[1]),
    .ev_unit        (ev_unit[1]),
    .cpl_valid      (part_cpl_valid[1]),
    .cpl_tag        (part_cpl_tag[1]),
    .cpl_offset     (part_cpl_offset[1]),
    .cpl_status     (part_cpl_status[1]),
    .cpl_ready      (part_cpl_ready[1]),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_resp   (chain_resp[1]),
    .ring_in_write  (chain_write[1]),
    .ring_in_error  (chain_error[1]),
    .ring_in_node   (chain_node[1]),
    .ring_in_addr   (chain_addr[1]),
    .ring_in_data   (chain_data[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_resp  (chain_resp[2]),
    .ring_out_write (chain_write[2]),
    .ring_out_error (chain_error[2]),
    .ring_out_node  (chain_node[2]),
    .ring_out_addr  (chain_addr[2]),
    .ring_out_data  (chain_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_scan[1], scan_in[9:5]}),
    .scan_out       ({chain_scan[2], scan_out[9:5]})
  );

  // channel 2, column 2, south row
  zae_channel u_channel_2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[2]),
    .ring_rst_n     (column_ring_rst_n[2]),
    .bc_valid       (bus_valid[3][2]),
    .bc_finish      (bus_finish[3]),
    .bc_first       (bus_first[3]),
    .bc_last        (bus_last[3]),
    .bc_slot        (bus_slot[3]),
    .bc_tag         (bus_tag[3]),
    .bc_sectors     (bus_sectors[3]),
    .bc_data        (bus_data[3]),
    .bc_offline     (column_offline[2][0]),
    .bc_stop        (bc_stop[2]),
    .fl_req         (fl_req[2]),
    .fl_req_slot    (fl_req_slot[2]),
    .fl_req_offset  (fl_req_offset[2]),
    .fl_grant       (fl_grant[2]),
    .fl_stall       (fl_stall),
    .fl_valid       (fl_valid[2]),
    .fl_last        (fl_last[2]),
    .fl_data        (fl_data[2]),
    .fl_resp_valid  (fl_resp_valid[2]),
    .fl_resp_slot   (fl_resp_slot[2]),
    .fl_resp_error  (fl_resp_error[2]),
    .ev_valid       (ev_valid[2]),
    .ev_slot        (ev_slot[2]),
    .ev_unit        (ev_unit[2]),
    .cpl_valid      (part_cpl_valid[2]),
    .cpl_tag        (part_cpl_tag[2]),
    .cpl_offset     (part_cpl_offset[2]),
    .cpl_status     (part_cpl_status[2]),
    .cpl_ready      (part_cpl_ready[2]),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_resp   (chain_resp[2]),
    .ring_in_write  (chain_write[2]),
    .ring_in_error  (chain_error[2]),
    .ring_in_node   (chain_node[2]),
    .ring_in_addr   (chain_addr[2]),
    .ring_in_data   (chain_data[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_resp  (chain_resp[3]),
    .ring_out_write (chain_write[3]),
    .ring_out_error (chain_error[3]),
    .ring_out_node  (chain_node[3]),
    .ring_out_addr  (chain_addr[3]),
    .ring_out_data  (chain_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_scan[2], scan_in[14:10]}),
    .scan_out       ({chain_scan[3], scan_out[14:10]})
  );

  // channel 3, column 3, south row
  zae_channel u_channel_3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[3]),
    .ring_rst_n     (column_ring_rst_n[3]),
    .bc_valid       (bus_valid[4][3]),
    .bc_finish      (bus_finish[4]),
    .bc_first       (bus_first[4]),
    .bc_last        (bus_last[4]),
    .bc_slot        (bus_slot[4]),
    .bc_tag         (bus_tag[4]),
    .bc_sectors     (bus_sectors[4]),
    .bc_data        (bus_data[4]),
    .bc_offline     (column_offline[3][0]),
    .bc_stop        (bc_stop[3]),
    .fl_req         (fl_req[3]),
    .fl_req_slot    (fl_req_slot[3]),
    .fl_req_offset  (fl_req_offset[3]),
    .fl_grant       (fl_grant[3]),
    .fl_stall       (fl_stall),
    .fl_valid       (fl_valid[3]),
    .fl_last        (fl_last[3]),
    .fl_data        (fl_data[3]),
    .fl_resp_valid  (fl_resp_valid[3]),
    .fl_resp_slot   (fl_resp_slot[3]),
    .fl_resp_error  (fl_resp_error[3]),
    .ev_valid       (ev_valid[3]),
    .ev_slot        (ev_slot[3]),
    .ev_unit        (ev_unit[3]),
    .cpl_valid      (part_cpl_valid[3]),
    .cpl_tag        (part_cpl_tag[3]),
    .cpl_offset     (part_cpl_offset[3]),
    .cpl_status     (part_cpl_status[3]),
    .cpl_ready      (part_cpl_ready[3]),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_resp   (chain_resp[3]),
    .ring_in_write  (chain_write[3]),
    .ring_in_error  (chain_error[3]),
    .ring_in_node   (chain_node[3]),
    .ring_in_addr   (chain_addr[3]),
    .ring_in_data   (chain_data[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_resp  (chain_resp[4]),
    .ring_out_write (chain_write[4]),
    .ring_out_error (chain_error[4]),
    .ring_out_node  (chain_node[4]),
    .ring_out_addr  (chain_addr[4]),
    .ring_out_data  (chain_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_scan[3], scan_in[19:15]}),
    .scan_out       ({chain_scan[4], scan_out[19:15]})
  );

  // channel 4, column 0, north row
  zae_channel u_channel_4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[0]),
    .ring_rst_n     (column_ring_rst_n[0]),
    .bc_valid       (bus_valid[1][4]),
    .bc_finish      (bus_finish[1]),
    .bc_first       (bus_first[1]),
    .bc_last        (bus_last[1]),
    .bc_slot        (bus_slot[1]),
    .bc_tag         (bus_tag[1]),
    .bc_sectors     (bus_sectors[1]),
    .bc_data        (bus_data[1]),
    .bc_offline     (column_offline[0][1]),
    .bc_stop        (bc_stop[4]),
    .fl_req         (fl_req[4]),
    .fl_req_slot    (fl_req_slot[4]),
    .fl_req_offset  (fl_req_offset[4]),
    .fl_grant       (fl_grant[4]),
    .fl_stall       (fl_stall),
    .fl_valid       (fl_valid[4]),
    .fl_last        (fl_last[4]),
    .fl_data        (fl_data[4]),
    .fl_resp_valid  (fl_resp_valid[4]),
    .fl_resp_slot   (fl_resp_slot[0]),
    .fl_resp_error  (fl_resp_error[0]),
    .ev_valid       (ev_valid[4]),
    .ev_slot        (ev_slot[0]),
    .ev_unit        (ev_unit[0]),
    .cpl_valid      (part_cpl_valid[4]),
    .cpl_tag        (part_cpl_tag[4]),
    .cpl_offset     (part_cpl_offset[4]),
    .cpl_status     (part_cpl_status[4]),
    .cpl_ready      (part_cpl_ready[4]),
    .ring_in_valid  (chain_valid[4]),
    .ring_in_resp   (chain_resp[4]),
    .ring_in_write  (chain_write[4]),
    .ring_in_error  (chain_error[4]),
    .ring_in_node   (chain_node[4]),
    .ring_in_addr   (chain_addr[4]),
    .ring_in_data   (chain_data[4]),
    .ring_out_valid (chain_valid[5]),
    .ring_out_resp  (chain_resp[5]),
    .ring_out_write (chain_write[5]),
    .ring_out_error (chain_error[5]),
    .ring_out_node  (chain_node[5]),
    .ring_out_addr  (chain_addr[5]),
    .ring_out_data  (chain_data[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_scan[4], scan_in[24:20]}),
    .scan_out       ({chain_scan[5], scan_out[24:20]})
  );

  // channel 5, column 1, north row
  zae_channel u_channel_5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[1]),
    .ring_rst_n     (column_ring_rst_n[1]),
    .bc_valid       (bus_valid[2][5]),
    .bc_finish      (bus_finish[2]),
    .bc_first       (bus_first[2]),
    .bc_last        (bus_last[2]),
    .bc_slot        (bus_slot[2]),
    .bc_tag         (bus_tag[2]),
    .bc_sectors     (bus_sectors[2]),
    .bc_data        (bus_data[2]),
    .bc_offline     (column_offline[1][1]),
    .bc_stop        (bc_stop[5]),
    .fl_req         (fl_req[5]),
    .fl_req_slot    (fl_req_slot[5]),
    .fl_req_offset  (fl_req_offset[5]),
    .fl_grant       (fl_grant[5]),
    .fl_stall       (fl_stall),
    .fl_valid       (fl_valid[5]),
    .fl_last        (fl_last[5]),
    .fl_data        (fl_data[5]),
    .fl_resp_valid  (fl_resp_valid[5]),
    .fl_resp_slot   (fl_resp_slot[1]),
    .fl_resp_error  (fl_resp_error[1]),
    .ev_valid       (ev_valid[5]),
    .ev_slot        (ev_slot[1]),
    .ev_unit        (ev_unit[1]),
    .cpl_valid      (part_cpl_valid[5]),
    .cpl_tag        (part_cpl_tag[5]),
    .cpl_offset     (part_cpl_offset[5]),
    .cpl_status     (part_cpl_status[5]),
    .cpl_ready      (part_cpl_ready[5]),
    .ring_in_valid  (chain_valid[5]),
    .ring_in_resp   (chain_resp[5]),
    .ring_in_write  (chain_write[5]),
    .ring_in_error  (chain_error[5]),
    .ring_in_node   (chain_node[5]),
    .ring_in_addr   (chain_addr[5]),
    .ring_in_data   (chain_data[5]),
    .ring_out_valid (chain_valid[6]),
    .ring_out_resp  (chain_resp[6]),
    .ring_out_write (chain_write[6]),
    .ring_out_error (chain_error[6]),
    .ring_out_node  (chain_node[6]),
    .ring_out_addr  (chain_addr[6]),
    .ring_out_data  (chain_data[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_scan[5], scan_in[29:25]}),
    .scan_out       ({chain_scan[6], scan_out[29:25]})
  );

  // channel 6, column 2, north row
  zae_channel u_channel_6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[2]),
    .ring_rst_n     (column_ring_rst_n[2]),
    .bc_valid       (bus_valid[3][6]),
    .bc_finish      (bus_finish[3]),
    .bc_first       (bus_first[3]),
    .bc_last        (bus_last[3]),
    .bc_slot        (bus_slot[3]),
    .bc_tag         (bus_tag[3]),
    .bc_sectors     (bus_sectors[3]),
    .bc_data        (bus_data[3]),
    .bc_offline     (column_offline[2][1]),
    .bc_stop        (bc_stop[6]),
    .fl_req         (fl_req[6]),
    .fl_req_slot    (fl_req_slot[6]),
    .fl_req_offset  (fl_req_offset[6]),
    .fl_grant       (fl_grant[6]),
    .fl_stall       (fl_stall),
    .fl_valid       (fl_valid[6]),
    .fl_last        (fl_last[6]),
    .fl_data        (fl_data[6]),
    .fl_resp_valid  (fl_resp_valid[6]),
    .fl_resp_slot   (fl_resp_slot[2]),
    .fl_resp_error  (fl_resp_error[2]),
    .ev_valid       (ev_valid[6]),
    .ev_slot        (ev_slot[2]),
    .ev_unit        (ev_unit[2]),
    .cpl_valid      (part_cpl_valid[6]),
    .cpl_tag        (part_cpl_tag[6]),
    .cpl_offset     (part_cpl_offset[6]),
    .cpl_status     (part_cpl_status[6]),
    .cpl_ready      (part_cpl_ready[6]),
    .ring_in_valid  (chain_valid[6]),
    .ring_in_resp   (chain_resp[6]),
    .ring_in_write  (chain_write[6]),
    .ring_in_error  (chain_error[6]),
    .ring_in_node   (chain_node[6]),
    .ring_in_addr   (chain_addr[6]),
    .ring_in_data   (chain_data[6]),
    .ring_out_valid (chain_valid[7]),
    .ring_out_resp  (chain_resp[7]),
    .ring_out_write (chain_write[7]),
    .ring_out_error (chain_error[7]),
    .ring_out_node  (chain_node[7]),
    .ring_out_addr  (chain_addr[7]),
    .ring_out_data  (chain_data[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_scan[6], scan_in[34:30]}),
    .scan_out       ({chain_scan[7], scan_out[34:30]})
  );

  // channel 7, column 3, north row
  zae_channel u_channel_7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (column_rst_n[3]),
    .ring_rst_n     (column_ring_rst_n[3]),
    .bc_valid       (bus_valid[4][7]),
    .bc_finish      (bus_finish[4]),
    .bc_first       (bus_first[4]),
    .bc_last        (bus_last[4]),
    .bc_slot        (bus_slot[4]),
    .bc_tag         (bus_tag[4]),
    .bc_sectors     (bus_sectors[4]),
    .bc_data        (bus_data[4]),
    .bc_offline     (column_offline[3][1]),
    .bc_stop        (bc_stop[7]),
    .fl_req         (fl_req[7]),
    .fl_req_slot    (fl_req_slot[7]),
    .fl_req_offset  (fl_req_offset[7]),
    .fl_grant       (fl_grant[7]),
    .fl_stall       (fl_stall),
    .fl_valid       (fl_valid[7]),
    .fl_last        (fl_last[7]),
    .fl_data        (fl_data[7]),
    .fl_resp_valid  (fl_resp_valid[7]),
    .fl_resp_slot   (fl_resp_slot[3]),
    .fl_resp_error  (fl_resp_error[3]),
    .ev_valid       (ev_valid[7]),
    .ev_slot        (ev_slot[3]),
    .ev_unit        (ev_unit[3]),
    .cpl_valid      (part_cpl_valid[7]),
    .cpl_tag        (part_cpl_tag[7]),
    .cpl_offset     (part_cpl_offset[7]),
    .cpl_status     (part_cpl_status[7]),
    .cpl_ready      (part_cpl_ready[7]),
    .ring_in_valid  (chain_valid[7]),
    .ring_in_resp   (chain_resp[7]),
    .ring_in_write  (chain_write[7]),
    .ring_in_error  (chain_error[7]),
    .ring_in_node   (chain_node[7]),
    .ring_in_addr   (chain_addr[7]),
    .ring_in_data   (chain_data[7]),
    .ring_out_valid (chain_valid[8]),
    .ring_out_resp  (chain_resp[8]),
    .ring_out_write (chain_write[8]),
    .ring_out_error (chain_error[8]),
    .ring_out_node  (chain_node[8]),
    .ring_out_addr  (chain_addr[8]),
    .ring_out_data  (chain_data[8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({chain_scan[7], scan_in[39:35]}),
    .scan_out       ({chain_scan[8], scan_out[39:35]})
  );

  // The top's own clk chains are stitched by the flow, and its ring_clk flops
  // are spliced into the ring chain there.
  assign scan_out[TOP_RING_CHAIN-1:CHANNELS*CLK_CHAINS] = '0;
  assign scan_out[TOP_RING_CHAIN] = chain_scan[CHANNELS];

endmodule
