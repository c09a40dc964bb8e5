// Scan shift bench of the top netlist

module scan_top_tb;

  import zae_pkg::*;

  logic                  test_clk;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  // Shift mode: both clocks from the tester, scan_en and test_mode high, every other input low
  zae_top dut (
    .clk              (test_clk),
    .ring_clk         (test_clk),
    .rst_n            (1'b1),
    .ring_rst_n       (1'b1),
    .host_cmd_valid   (1'b0),
    .host_cmd_ready   (),
    .host_cmd_zone    ('0),
    .host_cmd_tag     ('0),
    .host_cmd_sectors ('0),
    .host_data_tvalid (1'b0),
    .host_data_tready (),
    .host_data_tdata  ('0),
    .host_data_tlast  (1'b0),
    .cpl_valid        (),
    .cpl_ready        (1'b0),
    .cpl_tag          (),
    .cpl_offset       (),
    .cpl_status       (),
    .dram_awvalid     (),
    .dram_awready     (1'b0),
    .dram_awaddr      (),
    .dram_awlen       (),
    .dram_awsize      (),
    .dram_awburst     (),
    .dram_awid        (),
    .dram_wvalid      (),
    .dram_wready      (1'b0),
    .dram_wdata       (),
    .dram_wstrb       (),
    .dram_wlast       (),
    .dram_bvalid      (1'b0),
    .dram_bready      (),
    .dram_bresp       ('0),
    .dram_bid         ('0),
    .pgm_valid        (1'b0),
    .pgm_channel      ('0),
    .pgm_slot         ('0),
    .pgm_unit         ('0),
    .ring_in_valid    (1'b0),
    .ring_in_write    (1'b0),
    .ring_in_node     ('0),
    .ring_in_addr     ('0),
    .ring_in_wdata    ('0),
    .ring_out_valid   (),
    .ring_out_error   (),
    .ring_out_rdata   (),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  scan_shifter #(.CHAINS(TOP_CHAINS)) u_shifter (
    .test_clk (test_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
