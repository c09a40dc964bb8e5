// Scan shift bench of the partition netlist

module scan_channel_tb;

  import zae_pkg::*;

  logic                      test_clk;
  logic [CHANNEL_CHAINS-1:0] scan_in;
  logic [CHANNEL_CHAINS-1:0] scan_out;

  // Shift mode: both clocks from the tester, scan_en and test_mode high, every other input low
  zae_channel dut (
    .clk           (test_clk),
    .ring_clk      (test_clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .bc_valid      (1'b0),
    .bc_finish     (1'b0),
    .bc_first      (1'b0),
    .bc_last       (1'b0),
    .bc_slot       ('0),
    .bc_tag        ('0),
    .bc_sectors    ('0),
    .bc_data       ('0),
    .bc_offline    (1'b0),
    .bc_stop       (),
    .fl_req        (),
    .fl_req_slot   (),
    .fl_req_offset (),
    .fl_grant      (1'b0),
    .fl_stall      (1'b0),
    .fl_valid      (),
    .fl_last       (),
    .fl_data       (),
    .fl_resp_valid (1'b0),
    .fl_resp_slot  ('0),
    .fl_resp_error (1'b0),
    .ev_valid      (1'b0),
    .ev_slot       ('0),
    .ev_unit       ('0),
    .cpl_valid     (),
    .cpl_tag       (),
    .cpl_offset    (),
    .cpl_status    (),
    .cpl_ready     (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_resp  (1'b0),
    .ring_in_write (1'b0),
    .ring_in_error (1'b0),
    .ring_in_node  ('0),
    .ring_in_addr  ('0),
    .ring_in_data  ('0),
    .ring_out_valid(),
    .ring_out_resp (),
    .ring_out_write(),
    .ring_out_error(),
    .ring_out_node (),
    .ring_out_addr (),
    .ring_out_data (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shifter #(.CHAINS(CHANNEL_CHAINS)) u_shifter (
    .test_clk (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
