// Testbench package

package zae_tb_pkg;

  // stuck-at fault seen by every SRAM read, off unless a run sets it
  bit sram_fault_on = 1'b0;
  int sram_fault_addr = 0;
  int sram_fault_bit = 0;
  bit sram_fault_value = 1'b0;

  // formats
  localparam int SECTOR_BYTES = 4104;
  localparam int LANES_PER_SECTOR = 513;
  localparam int CHUNK_BYTES = 2048;
  localparam int UNIT_BYTES = 65536;
  localparam int CHUNKS_PER_UNIT = 32;
  localparam int MAP_ENTRIES = 32;

  // append fates
  localparam int FATE_ADMIT = 0;
  localparam int FATE_REJECT = 1;
  localparam int FATE_MAYBE = 2;

  // host tlast variants
  localparam int TLAST_NORMAL = 0;
  localparam int TLAST_EARLY = 1;
  localparam int TLAST_MISSING = 2;

  // map entry states
  localparam int MAP_IDLE = 0;
  localparam int MAP_OPEN = 1;
  localparam int MAP_FINISHING = 2;

  // register addresses
  localparam int TOP_ID = 8'h00;
  localparam int TOP_STATUS = 8'h01;
  localparam int TOP_OFFLINE = 8'h02;
  localparam int TOP_DRAM_BASE = 8'h03;
  localparam int TOP_MAP_SELECT = 8'h04;
  localparam int TOP_MAP_ZONE = 8'h05;
  localparam int TOP_MAP_CAPACITY = 8'h06;
  localparam int TOP_MAP_COMMAND = 8'h07;
  localparam int TOP_MAP_STATE = 8'h08;
  localparam int TOP_CREDITS = 8'h10;
  localparam int CH_ID = 8'h00;
  localparam int CH_STATUS = 8'h01;
  localparam int CH_CONTROL = 8'h02;
  localparam int CH_ZONE = 8'h04;
  localparam int CH_ZONE_WP = 8'h08;
  localparam int CH_BIST_RESULT = 8'h0C;

  // beats of an append
  function automatic int beats_of(int sectors);
    return (LANES_PER_SECTOR * sectors + 3) / 4;
  endfunction

  // unit whose report completes an append ending in last_unit
  function automatic int needed_unit(int last_unit);
    return 3 * (last_unit / 3) + 2;
  endfunction

  // host data of one lane; bit 31 of the key selects a readable pattern
  function automatic logic [63:0] lane_data(logic [31:0] key, logic [31:0] index);
    logic [63:0] x;
    if (key[31])
      return {key, index};
    x = {key, index};
    x = x + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // DRAM address of a zone's chunk
  function automatic logic [39:0] dram_address(logic [10:0] base, int channel, int slot, longint chunk);
    logic [12:0] field;
    field = chunk[12:0];
    return {base, channel[2:0], slot[1:0], field, 11'b0};
  endfunction

  typedef class Epoch;

  // one host append and what the bench knows of it
  class Append;
    int id;
    int tag;
    int zone;
    int sectors;
    logic [31:0] key;
    int tlast_mode = TLAST_NORMAL;
    int fate = FATE_REJECT;
    bit allow_invalid;
    bit allow_closed;
    int channel = -1;
    int slot = -1;
    Epoch epoch;
    longint start;
    int wp;
    int need;
    longint t_cmd = -1;
    longint t_first = -1;
    longint t_last = -1;
    longint t_sat = -1;
    longint t_sat_sure = -1;
    longint t_done = -1;
    bit done;
    bit probe;
    int status_seen = -1;

    function new(int id, int tag, int zone, int sectors, logic [31:0] key, int tlast_mode);
      this.id = id;
      this.tag = tag;
      this.zone = zone;
      this.sectors = sectors;
      this.key = key;
      this.tlast_mode = tlast_mode;
    endfunction
  endclass

  // one opening of a zone slot, from OPEN to its last completion
  class Epoch;
    int id;
    int channel;
    int slot;
    int zone;
    Append apps[$];
    longint end_all;
    int maybe_first = -1;
    logic [63:0] cuts;
    bit finished;
    bit finish_requested;
    longint next_chunk;
    longint chunks_ok;
    int units_sent;
    bit pad_sent;
    bit write_error;
    longint t_error = -1;
    bit hold;
    int cpl_index;
    int cursor;
    longint filled_end;
    longint full_chunk[$];
    longint full_time[$];
    longint last_due;
  endclass

endpackage
