// Channel partition

module zae_channel
  import zae_pkg::*;
(
  // clocks and resets
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  // broadcast in
  input  logic                   bc_valid,
  input  logic                   bc_finish,
  input  logic                   bc_first,
  input  logic                   bc_last,
  input  logic [1:0]             bc_slot,
  input  logic [TAG_W-1:0]       bc_tag,
  input  logic [SECT_W-1:0]      bc_sectors,
  input  logic [DATA_W-1:0]      bc_data,
  input  logic                   bc_offline,
  output logic                   bc_stop,

  // flush out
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

  // events in
  input  logic                   ev_valid,
  input  logic [1:0]             ev_slot,
  input  logic [UNIT_W-1:0]      ev_unit,

  // completions out
  output logic                   cpl_valid,
  output logic [TAG_W-1:0]       cpl_tag,
  output logic [WP_W-1:0]        cpl_offset,
  output logic [STATUS_W-1:0]    cpl_status,
  input  logic                   cpl_ready,

  // register ring
  input  logic                   ring_in_valid,
  input  logic                   ring_in_resp,
  input  logic                   ring_in_write,
  input  logic                   ring_in_error,
  input  logic [3:0]             ring_in_node,
  input  logic [7:0]             ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_resp,
  output logic                   ring_out_write,
  output logic                   ring_out_error,
  output logic [3:0]             ring_out_node,
  output logic [7:0]             ring_out_addr,
  output logic [31:0]            ring_out_data,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [CHANNEL_CHAINS-1:0] scan_in,
  output logic [CHANNEL_CHAINS-1:0] scan_out
);

  // reset
  logic                   core_rst_n;

  // ingress to aligner and zone state
  logic                   in_valid;
  logic                   in_finish;
  logic                   in_first;
  logic                   in_last;
  logic [1:0]             in_slot;
  logic [TAG_W-1:0]       in_tag;
  logic [SECT_W-1:0]      in_sectors;
  logic [DATA_W-1:0]      in_data;
  logic [2:0]             in_lanes;
  logic                   offline;

  // aligner to zone state
  logic                   push_valid;
  logic [1:0]             push_slot;
  logic [2:0]             push_chunk;
  logic [6:0]             push_words;
  logic [SLOTS-1:0]       slot_filling;
  logic [SLOTS-1:0]       slot_residue;
  logic [SLOTS-1:0]       slot_take_soon;

  // front end to page banks and flush reader
  logic                   wr_pre_valid;
  logic                   wr_pre_bank;
  logic                   wr_valid;
  logic [8:0]             wr_addr;
  logic [DATA_W-1:0]      wr_data;
  logic                   fq_push;
  logic [2:0]             fq_chunk;
  logic [1:0]             fq_slot;
  logic [CHUNK_OFF_W-1:0] fq_offset;
  logic [6:0]             fq_words;
  logic [3:0]             free_count;
  logic [2:0]             free_chunk;
  logic                   chunk_take;
  logic                   werr_valid;
  logic [1:0]             werr_slot;

  // flush reader and BIST to page banks
  logic [1:0]             rd_valid;
  logic [1:0][7:0]        rd_addr;
  logic [1:0][DATA_W-1:0] rd_data;
  logic                   march_valid;
  logic                   march_write;
  logic [7:0]             march_addr;
  logic                   march_value;

  // zone state to tracker
  logic                   alloc_valid;
  logic [TAG_W-1:0]       alloc_tag;
  logic [1:0]             alloc_slot;
  logic [WP_W-1:0]        alloc_offset;
  logic [UNIT_W-1:0]      alloc_last_unit;
  logic [SLOTS-1:0]       zone_error;

  // status to the ring node
  logic [SLOTS-1:0]       zone_open;
  logic [SLOTS-1:0]       zone_finished;
  logic [SLOTS*WP_W-1:0]  zone_wp;
  logic [SLOTS-1:0]       front_busy;
  logic [SLOTS-1:0]       back_busy;
  logic                   back_idle;
  logic [5:0]             trk_count;
  logic                   trk_full;
  logic                   trk_head_valid;
  logic [1:0]             trk_head_slot;
  logic [SLOTS-1:0]       trk_busy;
  logic                   bist_busy;
  logic                   bist_done;
  logic                   bist_fail;
  logic [3:0]             bist_fail_mask;
  logic [7:0]             bist_fail_addr;

  // ring node commands
  logic                   open_valid;
  logic [1:0]             open_slot;
  logic                   bist_start;
  logic                   bist_clear;

  // register the core reset at the port
  // The ring node registers ring_rst_n itself.
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  // front end
  zae_ingress u_ingress (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .bc_valid   (bc_valid),
    .bc_finish  (bc_finish),
    .bc_first   (bc_first),
    .bc_last    (bc_last),
    .bc_slot    (bc_slot),
    .bc_tag     (bc_tag),
    .bc_sectors (bc_sectors),
    .bc_data    (bc_data),
    .bc_offline (bc_offline),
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
    .scan_en        (scan_en),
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

  zae_zone_state u_zone_state (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .in_valid        (in_valid),
    .in_finish       (in_finish),
    .in_first        (in_first),
    .in_last         (in_last),
    .in_slot         (in_slot),
    .in_tag          (in_tag),
    .in_sectors      (in_sectors),
    .push_valid      (push_valid),
    .push_slot       (push_slot),
    .push_chunk      (push_chunk),
    .push_words      (push_words),
    .slot_filling    (slot_filling),
    .slot_residue    (slot_residue),
    .slot_take_soon  (slot_take_soon),
    .free_count      (free_count),
    .fq_push         (fq_push),
    .fq_chunk        (fq_chunk),
    .fq_slot         (fq_slot),
    .fq_offset       (fq_offset),
    .fq_words        (fq_words),
    .werr_valid      (werr_valid),
    .werr_slot       (werr_slot),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_slot      (alloc_slot),
    .alloc_offset    (alloc_offset),
    .alloc_last_unit (alloc_last_unit),
    .zone_error      (zone_error),
    .zone_open       (zone_open),
    .zone_finished   (zone_finished),
    .zone_wp         (zone_wp),
    .front_busy      (front_busy),
    .open_valid      (open_valid),
    .open_slot       (open_slot),
    .bc_stop         (bc_stop)
  );

  // back end
  zae_page_bank u_page_bank (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_valid    (rd_valid),
    .rd_addr     (rd_addr),
    .rd_data     (rd_data),
    .bist_busy   (bist_busy),
    .march_valid (march_valid),
    .march_write (march_write),
    .march_addr  (march_addr),
    .march_value (march_value)
  );

  zae_flush_reader u_flush_reader (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .wr_pre_valid  (wr_pre_valid),
    .wr_pre_bank   (wr_pre_bank),
    .fq_push       (fq_push),
    .fq_chunk      (fq_chunk),
    .fq_slot       (fq_slot),
    .fq_offset     (fq_offset),
    .fq_words      (fq_words),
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
    .fl_stall      (fl_stall),
    .fl_valid      (fl_valid),
    .fl_last       (fl_last),
    .fl_data       (fl_data),
    .fl_resp_valid (fl_resp_valid),
    .fl_resp_slot  (fl_resp_slot),
    .fl_resp_error (fl_resp_error),
    .back_busy     (back_busy),
    .back_idle     (back_idle),
    .bist_busy     (bist_busy)
  );

  zae_mbist u_mbist (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .bist_start     (bist_start),
    .bist_clear     (bist_clear),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_mask (bist_fail_mask),
    .bist_fail_addr (bist_fail_addr),
    .march_valid    (march_valid),
    .march_write    (march_write),
    .march_addr     (march_addr),
    .march_value    (march_value),
    .rd_data        (rd_data)
  );

  // commit tracker
  zae_commit_tracker u_commit_tracker (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_tag       (alloc_tag),
    .alloc_slot      (alloc_slot),
    .alloc_offset    (alloc_offset),
    .alloc_last_unit (alloc_last_unit),
    .zone_error      (zone_error),
    .ev_valid        (ev_valid),
    .ev_slot         (ev_slot),
    .ev_unit         (ev_unit),
    .cpl_valid       (cpl_valid),
    .cpl_tag         (cpl_tag),
    .cpl_offset      (cpl_offset),
    .cpl_status      (cpl_status),
    .cpl_ready       (cpl_ready),
    .trk_count       (trk_count),
    .trk_full        (trk_full),
    .trk_head_valid  (trk_head_valid),
    .trk_head_slot   (trk_head_slot),
    .trk_busy        (trk_busy)
  );

  // ring node
  zae_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_resp   (ring_in_resp),
    .ring_in_write  (ring_in_write),
    .ring_in_error  (ring_in_error),
    .ring_in_node   (ring_in_node),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_resp  (ring_out_resp),
    .ring_out_write (ring_out_write),
    .ring_out_error (ring_out_error),
    .ring_out_node  (ring_out_node),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .zone_open      (zone_open),
    .zone_finished  (zone_finished),
    .zone_error     (zone_error),
    .zone_wp        (zone_wp),
    .front_busy     (front_busy),
    .back_busy      (back_busy),
    .back_idle      (back_idle),
    .offline        (offline),
    .trk_count      (trk_count),
    .trk_full       (trk_full),
    .trk_head_valid (trk_head_valid),
    .trk_head_slot  (trk_head_slot),
    .trk_busy       (trk_busy),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail),
    .bist_fail_mask (bist_fail_mask),
    .bist_fail_addr (bist_fail_addr),
    .open_valid     (open_valid),
    .open_slot      (open_slot),
    .bist_start     (bist_start),
    .bist_clear     (bist_clear)
  );

  // Scan chains are stitched by the flow, so the RTL drives the outputs low.
  assign scan_out = '0;

endmodule
