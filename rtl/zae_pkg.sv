// Zone append engine constants

package zae_pkg;

  // sizing
  localparam int TRACKER_DEPTH = 16;
  localparam int CHANNELS = 8;
  localparam int SLOTS = 4;
  localparam int PAIRED_UNITS = 3;

  // field widths
  localparam int ZONE_W = 24;
  localparam int TAG_W = 16;
  localparam int SECT_W = 8;
  localparam int WP_W = 18;
  localparam int UNIT_W = 15;
  localparam int LANE_OFF_W = 28;
  localparam int CHUNK_OFF_W = 13;
  localparam int STATUS_W = 2;
  localparam int DATA_W = 256;
  localparam int ADDR_W = 40;
  localparam int AWID_W = 5;

  // formats
  localparam int LANES_PER_SECTOR = 513;
  localparam int WORDS_PER_CHUNK = 64;
  localparam int CHUNK_SLOTS = 8;

  // completion status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_INVALID = 2'd1;
  localparam logic [1:0] STATUS_CLOSED = 2'd2;
  localparam logic [1:0] STATUS_WRITE_ERROR = 2'd3;

  // flush burst timing: run edges from the grant capture to beat 0
  localparam int FL_LATENCY = 8;

  // scan chains
  localparam int CHANNEL_CHAINS = 6;
  localparam int TOP_CHAINS = 47;

endpackage
