// Zone append engine testbench

`timescale 1ns/1ps

module zae_tb;

  import zae_tb_pkg::*;

  localparam int DEPTH = zae_pkg::TRACKER_DEPTH;
  localparam int GRACE_CYCLES = 8;
  // a response may still appear up to the fourth ring edge at which ring_rst_n is low, and a
  // request sent at the fourth edge at which it is high again (R4) is answered; a reset task
  // that returns two edges after the rise lets the next request go out at R4
  localparam int RING_GRACE_CYCLES = 5;
  localparam int RING_SETTLE_CYCLES = 2;
  localparam int RESET_NS = 80;
  localparam int LATENCY_LIMIT = 10;
  // an event reaches the completion port within 10 cycles, so it reaches the tracker
  // no later than that; one sampled 10 or more cycles before a descriptor is accepted
  // can never meet the append, one sampled later may
  localparam int EVENT_LEAD = 9;
  // an event 20 or more cycles after the descriptor surely meets the append, and a write
  // response reaches the tracker within 16 cycles of the port
  localparam int EVENT_SURE = 20;
  localparam int ERROR_SLACK = 16;
  localparam int IDLE_SLACK = 200;
  localparam int SETTLED_CYCLES = 40;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int RING_TIMEOUT = 400;
  // bursts of one channel that may await their write responses at once
  localparam int RESPONSE_LIMIT = 48;

  // clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // host append
  logic host_cmd_valid = 1'b0;
  wire host_cmd_ready;
  logic [23:0] host_cmd_zone = '0;
  logic [15:0] host_cmd_tag = '0;
  logic [7:0] host_cmd_sectors = '0;
  logic host_data_tvalid = 1'b0;
  wire host_data_tready;
  logic [255:0] host_data_tdata = '0;
  logic host_data_tlast = 1'b0;

  // completions
  wire cpl_valid;
  logic cpl_ready = 1'b0;
  wire [15:0] cpl_tag;
  wire [17:0] cpl_offset;
  wire [1:0] cpl_status;

  // DRAM write port
  wire dram_awvalid;
  logic dram_awready = 1'b0;
  wire [39:0] dram_awaddr;
  wire [7:0] dram_awlen;
  wire [2:0] dram_awsize;
  wire [1:0] dram_awburst;
  wire [4:0] dram_awid;
  wire dram_wvalid;
  logic dram_wready = 1'b0;
  wire [255:0] dram_wdata;
  wire [31:0] dram_wstrb;
  wire dram_wlast;
  logic dram_bvalid = 1'b0;
  wire dram_bready;
  logic [1:0] dram_bresp = '0;
  logic [4:0] dram_bid = '0;

  // program-complete events
  logic pgm_valid = 1'b0;
  logic [2:0] pgm_channel = '0;
  logic [1:0] pgm_slot = '0;
  logic [14:0] pgm_unit = '0;

  // register ring and test
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [3:0] ring_in_node = '0;
  logic [7:0] ring_in_addr = '0;
  logic [31:0] ring_in_wdata = '0;
  wire ring_out_valid;
  wire ring_out_error;
  wire [31:0] ring_out_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [46:0] scan_in = '0;
  wire [46:0] scan_out;

  zae_top dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .host_cmd_valid   (host_cmd_valid),
    .host_cmd_ready   (host_cmd_ready),
    .host_cmd_zone    (host_cmd_zone),
    .host_cmd_tag     (host_cmd_tag),
    .host_cmd_sectors (host_cmd_sectors),
    .host_data_tvalid (host_data_tvalid),
    .host_data_tready (host_data_tready),
    .host_data_tdata  (host_data_tdata),
    .host_data_tlast  (host_data_tlast),
    .cpl_valid        (cpl_valid),
    .cpl_ready        (cpl_ready),
    .cpl_tag          (cpl_tag),
    .cpl_offset       (cpl_offset),
    .cpl_status       (cpl_status),
    .dram_awvalid     (dram_awvalid),
    .dram_awready     (dram_awready),
    .dram_awaddr      (dram_awaddr),
    .dram_awlen       (dram_awlen),
    .dram_awsize      (dram_awsize),
    .dram_awburst     (dram_awburst),
    .dram_awid        (dram_awid),
    .dram_wvalid      (dram_wvalid),
    .dram_wready      (dram_wready),
    .dram_wdata       (dram_wdata),
    .dram_wstrb       (dram_wstrb),
    .dram_wlast       (dram_wlast),
    .dram_bvalid      (dram_bvalid),
    .dram_bready      (dram_bready),
    .dram_bresp       (dram_bresp),
    .dram_bid         (dram_bid),
    .pgm_valid        (pgm_valid),
    .pgm_channel      (pgm_channel),
    .pgm_slot         (pgm_slot),
    .pgm_unit         (pgm_unit),
    .ring_in_valid    (ring_in_valid),
    .ring_in_write    (ring_in_write),
    .ring_in_node     (ring_in_node),
    .ring_in_addr     (ring_in_addr),
    .ring_in_wdata    (ring_in_wdata),
    .ring_out_valid   (ring_out_valid),
    .ring_out_error   (ring_out_error),
    .ring_out_rdata   (ring_out_rdata),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // run settings
  string test_name = "smoke";
  int unsigned seed = 1;
  real period_ns = 1.0;
  real ring_phase_ns = 3.3;
  bit failed = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint last_progress = 0;
  longint cycle_limit = 2_000_000;

  // stop the run at the first failed check
  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", message, test_name, cycle, $time);
      $finish;
    end
  endtask

  function automatic int urange(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ---------------------------------------------------------------------
  // Bench model of the zone map, the slots and the appends
  // ---------------------------------------------------------------------

  int map_state [MAP_ENTRIES];
  int map_zone [MAP_ENTRIES];
  int map_capacity [MAP_ENTRIES];
  Epoch epoch_of [MAP_ENTRIES];
  bit window_entry [MAP_ENTRIES];
  bit finishing_sure [MAP_ENTRIES];
  bit window_offline [8];
  bit offline_known [8];
  logic [10:0] dram_base = '0;
  int epoch_count = 0;

  Append by_tag [int];
  longint recent_cycle [$];
  int recent_entry [$];
  int recent_unit [$];
  int next_tag = 1;
  int append_count = 0;

  // armed once the first reset has been released; before it, nothing is judged until the
  // eighth edge of that reset, since the outputs come from the power-up state until then
  bit armed = 1'b0;
  bit in_reset = 1'b0;
  longint reset_edge = 0;
  longint release_edge = 0;
  bit cleared = 1'b0;
  bit probe_on_reset = 1'b0;
  bit assertions_enabled = 1'b0;

  task automatic model_clear();
    foreach (map_state[e]) begin
      map_state[e] = MAP_IDLE;
      map_zone[e] = 0;
      map_capacity[e] = 0;
      epoch_of[e] = null;
      window_entry[e] = 1'b0;
      finishing_sure[e] = 1'b0;
    end
    foreach (offline_known[c]) begin
      offline_known[c] = 1'b0;
      window_offline[c] = 1'b0;
    end
    dram_base = '0;
    fill_first = -1;
    by_tag.delete();
    recent_cycle.delete();
    recent_entry.delete();
    recent_unit.delete();
  endtask

  // queue an append at the host; its fate is decided when the descriptor is accepted
  Append cmd_queue [$];
  Append data_queue [$];

  // zones opened in the background, and the count of queued opens of each zone
  int soon_channel [$];
  int soon_slot [$];
  int soon_zone [$];
  int soon_capacity [$];
  int opening [int];
  bit soon_busy = 1'b0;
  event soon_kick;

  function automatic int free_tag();
    int tag;
    while (by_tag.exists(next_tag) || next_tag == 0)
      next_tag = (next_tag + 1) & 16'hFFFF;
    tag = next_tag;
    next_tag = (next_tag + 1) & 16'hFFFF;
    return tag;
  endfunction

  function automatic Append append(int zone, int sectors, bit plain = 1'b0, int tlast_mode = TLAST_NORMAL,
                                   int tag = -1, logic [31:0] key = '0);
    Append a;
    int use_tag;
    logic [31:0] use_key;
    use_tag = tag >= 0 ? tag : free_tag();
    use_key = tag >= 0 ? key : {plain, 31'($urandom)};
    a = new(append_count, use_tag, zone, sectors, use_key, tlast_mode);
    append_count++;
    by_tag[a.tag] = a;
    cmd_queue.push_back(a);
    if (sectors > 0)
      data_queue.push_back(a);
    return a;
  endfunction

  task automatic place(Append a, Epoch e);
    a.epoch = e;
    a.channel = e.channel;
    a.slot = e.slot;
    a.start = e.end_all;
    a.wp = int'(e.end_all / SECTOR_BYTES);
    a.need = needed_unit(int'((e.end_all + longint'(SECTOR_BYTES) * a.sectors - 1) / UNIT_BYTES));
    e.apps.push_back(a);
    e.end_all += longint'(SECTOR_BYTES) * a.sectors;
    foreach (recent_cycle[i])
      if (recent_entry[i] == e.channel * 4 + e.slot && recent_unit[i] >= a.need &&
          recent_cycle[i] >= a.t_cmd - EVENT_LEAD && a.t_sat < 0)
        a.t_sat = recent_cycle[i];
  endtask

  task automatic reject(Append a, bit invalid, bit closed);
    a.fate = FATE_REJECT;
    a.allow_invalid = invalid;
    a.allow_closed = closed;
  endtask

  task automatic make_maybe(Append a, Epoch e, bit closed);
    int count;
    if (e.maybe_first < 0) begin
      e.maybe_first = e.apps.size();
      e.cuts = 64'b1;
    end
    count = e.apps.size() - e.maybe_first;
    if (count >= 62)
      fail("bench: too many undecided appends in one zone");
    if (e.cuts[count])
      e.cuts[count + 1] = 1'b1;
    a.fate = FATE_MAYBE;
    a.allow_invalid = 1'b1;
    a.allow_closed = closed;
    place(a, e);
  endtask

  function automatic int lookup(int zone);
    for (int e = 0; e < MAP_ENTRIES; e++)
      if (map_state[e] != MAP_IDLE && map_zone[e] == zone)
        return e;
    return -1;
  endfunction

  // decide an accepted descriptor's fate from the map as the bench knows it
  task automatic predict(Append a);
    int entry;
    int channel;
    Epoch e;
    a.t_cmd = cycle;
    if (a.probe || a.sectors == 0) begin
      reject(a, 1'b1, 1'b0);
      return;
    end
    entry = lookup(a.zone);
    if (entry < 0) begin
      reject(a, 1'b1, 1'b0);
      return;
    end
    if (map_state[entry] == MAP_FINISHING) begin
      for (int other = entry + 1; other < MAP_ENTRIES; other++)
        if (map_state[other] != MAP_IDLE && map_zone[other] == a.zone)
          fail($sformatf("bench: zone %06h is ambiguous while entry %0d finishes", a.zone, entry));
      reject(a, !finishing_sure[entry], 1'b1);
      return;
    end
    channel = entry >> 2;
    e = epoch_of[entry];
    if (offline_known[channel]) begin
      reject(a, 1'b1, a.sectors > map_capacity[entry]);
      return;
    end
    if (window_entry[entry] || window_offline[channel]) begin
      if (a.sectors > map_capacity[entry])
        reject(a, 1'b1, 1'b1);
      else if (a.sectors == map_capacity[entry])
        fail("bench: an append that fills the zone meets an open map change");
      else
        make_maybe(a, e, window_entry[entry]);
      return;
    end
    if (a.sectors > map_capacity[entry]) begin
      reject(a, 1'b0, 1'b1);
      return;
    end
    if (e.maybe_first >= 0)
      fail("bench: admission behind undecided appends");
    a.fate = FATE_ADMIT;
    place(a, e);
    map_capacity[entry] -= a.sectors;
    if (map_capacity[entry] == 0) begin
      map_state[entry] = MAP_FINISHING;
      e.finished = 1'b1;
    end
  endtask

  // a map change is under way: appends whose data has not started may still be looked up
  task automatic demote_unstarted(Epoch e, bit closed);
    int first;
    int count;
    if (e == null)
      return;
    first = e.apps.size();
    while (first > 0 && e.apps[first - 1].fate == FATE_ADMIT && e.apps[first - 1].t_first < 0)
      first--;
    if (first == e.apps.size())
      return;
    if (e.maybe_first >= 0)
      fail("bench: two map changes overlap on one zone");
    e.maybe_first = first;
    count = e.apps.size() - first;
    e.cuts = (64'b1 << (count + 1)) - 1;
    for (int i = first; i < e.apps.size(); i++) begin
      e.apps[i].fate = FATE_MAYBE;
      e.apps[i].allow_invalid = 1'b1;
      e.apps[i].allow_closed = closed;
    end
  endtask

  // settle the undecided appends once one count of admitted ones is left
  task automatic resolve(Epoch e);
    int admitted;
    int entry;
    if (e.maybe_first < 0)
      return;
    if (e.cuts == 0)
      fail($sformatf("no admission outcome fits the traffic of channel %0d slot %0d", e.channel, e.slot));
    if ($countones(e.cuts) != 1)
      return;
    admitted = 0;
    while (!e.cuts[admitted])
      admitted++;
    entry = e.channel * 4 + e.slot;
    for (int i = e.maybe_first; i < e.maybe_first + admitted; i++)
      e.apps[i].fate = FATE_ADMIT;
    while (e.apps.size() > e.maybe_first + admitted) begin
      Append a = e.apps.pop_back();
      a.fate = FATE_REJECT;
      a.epoch = null;
      e.end_all = a.start;
      if (epoch_of[entry] == e && map_state[entry] == MAP_OPEN)
        map_capacity[entry] += a.sectors;
    end
    e.maybe_first = -1;
    e.cuts = 0;
  endtask

  function automatic longint cut_end(Epoch e, int admitted);
    if (e.maybe_first < 0)
      return e.end_all;
    if (e.maybe_first + admitted >= e.apps.size())
      return e.end_all;
    return e.apps[e.maybe_first + admitted].start;
  endfunction

  function automatic bit decided(Epoch e);
    if (e == null)
      return 1'b1;
    return e.maybe_first < 0;
  endfunction

  // the simulator may evaluate both sides of && on a handle, so null tests stand alone
  function automatic bit epoch_error(Epoch e);
    if (e == null)
      return 1'b0;
    return e.write_error;
  endfunction

  function automatic bit flushed_short(Epoch e);
    if (e == null)
      return 1'b0;
    if (e.write_error)
      return 1'b0;
    return e.next_chunk != (e.end_all + CHUNK_BYTES - 1) / CHUNK_BYTES;
  endfunction

  // is any completion due that the bench knows of
  function automatic bit completions_waiting();
    foreach (by_tag[t]) begin
      Append a = by_tag[t];
      if (a.t_cmd >= 0 && (a.fate != FATE_ADMIT || a.t_sat >= 0 || epoch_error(a.epoch)))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------
  // Host driver
  // ---------------------------------------------------------------------

  Append cmd_current;
  Append data_current;
  bit cmd_busy = 1'b0;
  bit data_busy = 1'b0;
  bit data_shown = 1'b0;
  int data_beat = 0;
  int cmd_gap = 0;
  int data_gap = 0;
  int cmd_gap_max = 0;
  int data_gap_max = 0;
  int beat_gap_percent = 0;
  int beat_gap_period = 0;
  bit host_hold = 1'b0;
  bit rate_on = 1'b0;
  longint host_offered = 0;
  longint host_accepted = 0;
  longint last_host_beat = 0;

  function automatic logic [255:0] beat_data(Append a, int beat);
    logic [255:0] value;
    int lanes = LANES_PER_SECTOR * a.sectors;
    for (int lane = 0; lane < 4; lane++) begin
      int index = beat * 4 + lane;
      if (index < lanes)
        value[64 * lane +: 64] = lane_data(a.key, index);
      else
        value[64 * lane +: 64] = {$urandom, $urandom};
    end
    return value;
  endfunction

  function automatic bit beat_tlast(Append a, int beat);
    int last = beats_of(a.sectors) - 1;
    case (a.tlast_mode)
      TLAST_EARLY: return beat == last || beat == last / 2;
      TLAST_MISSING: return 1'b0;
      default: return beat == last;
    endcase
  endfunction

  // note the chunks that a data beat completes, for the idle-port check
  task automatic track_fill(Append a, int beat);
    Epoch e = a.epoch;
    longint written;
    if (e == null)
      return;
    if (a.fate != FATE_ADMIT)
      return;
    if (beat == 0 && e.filled_end != a.start)
      return;
    if (e.filled_end < a.start)
      return;
    written = a.start + longint'(32) * (beat + 1);
    if (written > a.start + longint'(SECTOR_BYTES) * a.sectors)
      written = a.start + longint'(SECTOR_BYTES) * a.sectors;
    for (longint c = e.filled_end / CHUNK_BYTES; c < written / CHUNK_BYTES; c++) begin
      e.full_chunk.push_back(c);
      e.full_time.push_back(wready_cycles);
      if (fill_first < 0)
        fill_first = wready_cycles;
    end
    e.filled_end = written;
  endtask

  task automatic host_abort();
    cmd_queue.delete();
    data_queue.delete();
    cmd_busy = 1'b0;
    data_busy = 1'b0;
    data_shown = 1'b0;
    host_cmd_valid <= 1'b0;
    host_data_tvalid <= 1'b0;
  endtask

  task automatic host_step();
    bit judged;
    judged = in_reset && cycle >= reset_edge + GRACE_CYCLES;
    if (in_reset) begin
      if (judged && (host_cmd_ready || host_data_tready))
        fail("host port ready while rst_n is asserted");
      if (!judged)
        return;
    end else begin
      if (host_cmd_valid && host_cmd_ready) begin
        predict(cmd_current);
        cmd_busy = 1'b0;
        last_progress = cycle;
      end
      if (rate_on && host_data_tvalid) begin
        host_offered++;
        if (host_data_tready)
          host_accepted++;
      end
      if (host_data_tvalid && host_data_tready) begin
        if (data_current.t_cmd < 0)
          fail($sformatf("data of tag %04h accepted before its descriptor", data_current.tag));
        if (data_beat == 0)
          data_current.t_first = cycle;
        track_fill(data_current, data_beat);
        data_beat++;
        data_shown = 1'b0;
        last_progress = cycle;
        last_host_beat = cycle;
        if (data_beat == beats_of(data_current.sectors)) begin
          data_current.t_last = cycle;
          data_busy = 1'b0;
          data_gap = data_gap_max > 0 ? urange(0, data_gap_max) : 0;
        end
      end
    end

    // present the next descriptor
    if (!cmd_busy) begin
      if (cmd_gap > 0)
        cmd_gap--;
      else if (cmd_queue.size() > 0 && !opening.exists(cmd_queue[0].zone)) begin
        cmd_current = cmd_queue.pop_front();
        cmd_busy = 1'b1;
        cmd_gap = cmd_gap_max > 0 ? urange(0, cmd_gap_max) : 0;
      end
    end
    host_cmd_valid <= cmd_busy;
    if (cmd_busy) begin
      host_cmd_zone <= cmd_current.zone[23:0];
      host_cmd_tag <= cmd_current.tag[15:0];
      host_cmd_sectors <= cmd_current.sectors[7:0];
    end

    // present the next data beat; data does not wait for its descriptor
    if (!data_busy) begin
      if (data_gap > 0)
        data_gap--;
      else if (data_queue.size() > 0 && !opening.exists(data_queue[0].zone)) begin
        data_current = data_queue.pop_front();
        data_beat = 0;
        data_busy = 1'b1;
        data_shown = 1'b0;
        // a stall is counted from the later of the last beat and the start of this append
        last_host_beat = cycle;
      end
    end
    if (data_busy && !data_shown && !host_hold && !(beat_gap_percent > 0 && chance(beat_gap_percent)) &&
        !(beat_gap_period > 0 && cycle % beat_gap_period == 0)) begin
      host_data_tdata <= beat_data(data_current, data_beat);
      host_data_tlast <= beat_tlast(data_current, data_beat);
      data_shown = 1'b1;
    end
    host_data_tvalid <= data_busy && data_shown;
  endtask

  // ---------------------------------------------------------------------
  // Completion sink
  // ---------------------------------------------------------------------

  int sink_percent = 100;
  longint sink_low_until = 0;
  bit latency_active = 1'b0;
  longint latency_start = 0;
  int latency_max = 0;
  int latency_checks = 0;
  int completions_seen = 0;

  function automatic bit sink_steady();
    return sink_percent == 100 && cycle >= sink_low_until;
  endfunction

  task automatic take_completion(int tag, int offset, int status);
    Append a;
    Epoch e;
    int index;
    if (!by_tag.exists(tag)) begin
      fail($sformatf("completion of unknown or finished tag %04h (status %0d)", tag, status));
      return;
    end
    a = by_tag[tag];
    if (a.t_cmd < 0)
      fail($sformatf("completion of tag %04h before its descriptor was accepted", tag));
    e = a.epoch;
    if (status == 0 || status == 3) begin
      if (e == null) begin
        fail($sformatf("tag %04h completed with status %0d but was rejected", tag, status));
        return;
      end
      if (a.fate == FATE_REJECT)
        fail($sformatf("tag %04h completed with status %0d but must be rejected", tag, status));
      index = -1;
      foreach (e.apps[i])
        if (e.apps[i] == a)
          index = i;
      while (e.cpl_index < e.apps.size() && e.apps[e.cpl_index].done)
        e.cpl_index++;
      if (index != e.cpl_index)
        fail($sformatf("tag %04h of channel %0d slot %0d completed out of order (expected tag %04h first)",
                       tag, e.channel, e.slot, e.apps[e.cpl_index].tag));
      if (status == 0 && a.t_sat < 0)
        fail($sformatf("tag %04h completed before any event reported unit %0d of channel %0d slot %0d",
                       tag, a.need, e.channel, e.slot));
      if (status == 3 && !e.write_error)
        fail($sformatf("tag %04h completed with WRITE_ERROR but no write of its slot failed", tag));
      if (status == 3 && a.t_sat_sure >= 0 && a.t_sat_sure + ERROR_SLACK < e.t_error)
        fail($sformatf("tag %04h completed with WRITE_ERROR, but an event at cycle %0d satisfied it before the error at %0d",
                       tag, a.t_sat_sure, e.t_error));
      if (status == 0 && e.write_error && a.t_sat > e.t_error + ERROR_SLACK)
        fail($sformatf("tag %04h completed OK, but the write error at cycle %0d came before its event at %0d",
                       tag, e.t_error, a.t_sat));
      if (offset != (a.wp & 32'h3FFFF))
        fail($sformatf("tag %04h completed at offset %0d, expected %0d", tag, offset, a.wp));
      if (a.fate == FATE_MAYBE) begin
        e.cuts &= ~((64'b1 << (index - e.maybe_first + 1)) - 1);
        a.done = 1'b1;
        resolve(e);
      end
    end else begin
      if (a.fate == FATE_ADMIT)
        fail($sformatf("tag %04h was rejected with status %0d but must be admitted", tag, status));
      if ((status == 1 && !a.allow_invalid) || (status == 2 && !a.allow_closed))
        fail($sformatf("tag %04h rejected with status %0d, expected %s", tag, status,
                       a.allow_invalid ? (a.allow_closed ? "1 or 2" : "1") : "2"));
      if (offset != 0)
        fail($sformatf("rejected tag %04h has offset %0d", tag, offset));
      if (a.fate == FATE_MAYBE) begin
        index = -1;
        foreach (e.apps[i])
          if (e.apps[i] == a)
            index = i;
        e.cuts &= (64'b1 << (index - e.maybe_first + 1)) - 1;
        a.done = 1'b1;
        resolve(e);
      end
    end
    a.done = 1'b1;
    a.status_seen = status;
    a.t_done = cycle;
    by_tag.delete(tag);
    completions_seen++;
    last_progress = cycle;
    if (e != null)
      seq_update(e);
  endtask

  task automatic sink_step();
    bit taken = 1'b0;
    if (in_reset && cycle >= reset_edge + GRACE_CYCLES) begin
      if (cpl_valid)
        fail("cpl_valid while rst_n is asserted");
      latency_active = 1'b0;
    end else if (cpl_valid && cpl_ready) begin
      take_completion(int'(cpl_tag), int'(cpl_offset), int'(cpl_status));
      taken = 1'b1;
    end
    if (latency_active) begin
      if (taken) begin
        latency_active = 1'b0;
        latency_checks++;
        if (cycle - latency_start > latency_max)
          latency_max = int'(cycle - latency_start);
      end else if (!cpl_ready)
        latency_active = 1'b0;
      else if (cycle >= latency_start + LATENCY_LIMIT)
        fail($sformatf("no completion %0d cycles after an event at cycle %0d", LATENCY_LIMIT, latency_start));
    end
    cpl_ready <= (cycle + 1 >= sink_low_until) && (sink_percent >= 100 || chance(sink_percent));
  endtask

  // ---------------------------------------------------------------------
  // Flash sequencer
  // ---------------------------------------------------------------------

  int event_channel [$];
  int event_slot [$];
  int event_unit [$];
  longint event_due [$];
  bit sequencer_auto [8] = '{default: 1'b1};
  int sequencer_delay_min = 16;
  int sequencer_delay_max = 48;
  int events_sent = 0;
  longint last_event_at [MAP_ENTRIES];

  task automatic schedule_event(int channel, int slot, int unit, longint due);
    event_channel.push_back(channel);
    event_slot.push_back(slot);
    event_unit.push_back(unit);
    event_due.push_back(due);
  endtask

  task automatic send_event(int channel, int slot, int unit);
    schedule_event(channel, slot, unit, cycle);
  endtask

  // program every unit whose chunks have all reached DRAM, and pad a finished zone
  task automatic seq_update(Epoch e);
    longint due;
    longint zone_end;
    if (e == null)
      return;
    if (e.hold || e.write_error || !sequencer_auto[e.channel] || in_reset)
      return;
    while (longint'(e.units_sent + 1) * CHUNKS_PER_UNIT <= e.chunks_ok) begin
      due = cycle + urange(sequencer_delay_min, sequencer_delay_max);
      if (due <= e.last_due)
        due = e.last_due + 1;
      e.last_due = due;
      schedule_event(e.channel, e.slot, e.units_sent, due);
      e.units_sent++;
    end
    if (e.finished && !e.pad_sent && decided(e)) begin
      zone_end = e.end_all;
      if (zone_end == 0)
        e.pad_sent = 1'b1;
      else if (e.chunks_ok == (zone_end + CHUNK_BYTES - 1) / CHUNK_BYTES) begin
        due = cycle + urange(sequencer_delay_min, sequencer_delay_max);
        if (due <= e.last_due)
          due = e.last_due + 1;
        e.last_due = due;
        schedule_event(e.channel, e.slot, needed_unit(int'((zone_end - 1) / UNIT_BYTES)), due);
        e.pad_sent = 1'b1;
      end
    end
  endtask

  // an event reaches the port: note the appends that it may complete
  task automatic apply_event(int channel, int slot, int unit);
    Epoch e = epoch_of[channel * 4 + slot];
    int satisfied = 0;
    bit settled = 1'b1;
    bit waiting;
    events_sent++;
    last_event_at[channel * 4 + slot] = cycle;
    while (recent_cycle.size() > 0 && recent_cycle[0] < cycle - EVENT_LEAD) begin
      void'(recent_cycle.pop_front());
      void'(recent_entry.pop_front());
      void'(recent_unit.pop_front());
    end
    recent_cycle.push_back(cycle);
    recent_entry.push_back(channel * 4 + slot);
    recent_unit.push_back(unit);
    if (e == null)
      return;
    waiting = completions_waiting();
    foreach (e.apps[i]) begin
      Append a = e.apps[i];
      if (!a.done && a.t_cmd >= 0 && a.need <= unit && a.t_sat_sure < 0 && cycle >= a.t_cmd + EVENT_SURE)
        a.t_sat_sure = cycle;
      if (!a.done && a.t_sat < 0 && a.t_cmd >= 0 && a.need <= unit) begin
        a.t_sat = cycle;
        satisfied++;
        if (a.t_last < 0 || cycle - a.t_last < SETTLED_CYCLES)
          settled = 1'b0;
      end
    end
    if (satisfied > 0 && settled && !waiting && sink_steady() && !latency_active) begin
      latency_active = 1'b1;
      latency_start = cycle;
    end
  endtask

  task automatic event_step();
    int pick = -1;
    if (in_reset) begin
      pgm_valid <= 1'b0;
      return;
    end
    if (pgm_valid)
      apply_event(int'(pgm_channel), int'(pgm_slot), int'(pgm_unit));
    foreach (event_due[i])
      if (event_due[i] <= cycle) begin
        pick = i;
        break;
      end
    if (pick >= 0) begin
      pgm_valid <= 1'b1;
      pgm_channel <= event_channel[pick][2:0];
      pgm_slot <= event_slot[pick][1:0];
      pgm_unit <= event_unit[pick][14:0];
      event_channel.delete(pick);
      event_slot.delete(pick);
      event_unit.delete(pick);
      event_due.delete(pick);
    end else
      pgm_valid <= 1'b0;
  endtask

  task automatic sequencer_discard();
    event_channel.delete();
    event_slot.delete();
    event_unit.delete();
    event_due.delete();
  endtask

  // ---------------------------------------------------------------------
  // DRAM write port model and scoreboard
  // ---------------------------------------------------------------------

  logic [39:0] aw_addr_queue [$];
  logic [4:0] aw_id_queue [$];
  logic [255:0] w_done [$];
  int w_count = 0;
  int b_id [$];
  int b_resp [$];
  longint b_due [$];
  Epoch b_epoch [$];
  bit b_busy = 1'b0;
  int aw_percent = 100;
  longint aw_low_until = 0;
  int w_percent = 100;
  bit w_alternate = 1'b0;
  int w_drop_period = 0;
  longint w_low_until = 0;
  int b_delay_max = 6;
  bit error_armed = 1'b0;
  bit error_on_id [32] = '{default: 1'b0};
  int error_id = 0;
  int error_resp = 2;
  bit gap_check = 1'b1;
  bit b_hold [8] = '{default: 1'b0};
  int aw_pending [8] = '{default: 0};
  int aw_pending_max [8] = '{default: 0};
  longint wready_cycles = 0;
  int bursts_seen = 0;
  int last_burst_channel = -1;
  bit handover [8][8] = '{default: '{default: 1'b0}};
  logic prev_awvalid = 1'b0;
  logic prev_awready = 1'b0;
  logic [39:0] prev_awaddr;
  logic [4:0] prev_awid;
  logic prev_wvalid = 1'b0;
  logic prev_wready = 1'b0;
  logic [255:0] prev_wdata;
  logic prev_wlast;

  // vectors from the reference model
  bit vectors_on = 1'b0;
  logic [255:0] vector_dram [0:8191];
  logic [127:0] vector_ops [0:1023];
  logic [63:0] vector_cpl [0:1023];
  int vector_burst_at [logic [39:0]];
  bit vector_burst_used [int];

  task automatic dram_reset();
    aw_addr_queue.delete();
    aw_id_queue.delete();
    w_done.delete();
    w_count = 0;
    b_id.delete();
    b_resp.delete();
    b_due.delete();
    b_epoch.delete();
    b_busy = 1'b0;
    foreach (aw_pending[c])
      aw_pending[c] = 0;
    dram_awready <= 1'b0;
    dram_wready <= 1'b0;
    dram_bvalid <= 1'b0;
    prev_awvalid = 1'b0;
    prev_wvalid = 1'b0;
  endtask

  // check one chunk burst against the placement of its zone
  task automatic check_burst(logic [39:0] addr, logic [4:0] id, int words_at);
    int channel = int'(id[4:2]);
    int slot = int'(id[1:0]);
    Epoch e = epoch_of[channel * 4 + slot];
    longint chunk;
    longint chunk_base;
    logic [63:0] expect_lane [256];
    logic [63:0] got_lane;
    logic [63:0] keep;
    int count;
    string detail;
    if (addr[28:26] != id[4:2] || addr[25:24] != id[1:0])
      fail($sformatf("awaddr %010h does not match awid %02h", addr, id));
    if (addr[39:29] != dram_base)
      fail($sformatf("awaddr %010h does not carry DRAM_BASE %03h", addr, dram_base));
    if (addr[10:0] != 0)
      fail($sformatf("awaddr %010h is not chunk aligned", addr));
    if (e == null) begin
      fail($sformatf("burst to channel %0d slot %0d, which was never opened", channel, slot));
      return;
    end
    chunk = e.next_chunk;
    if (addr[23:11] != chunk[12:0])
      fail($sformatf("channel %0d slot %0d sent chunk %0d, expected chunk %0d",
                     channel, slot, addr[23:11], chunk));
    chunk_base = chunk * CHUNK_BYTES;

    // expected lanes if every undecided append was admitted
    if (e.cursor > e.apps.size())
      e.cursor = e.apps.size();
    for (int lane = 0; lane < 256; lane++) begin
      longint at = chunk_base + 8 * lane;
      while (e.cursor < e.apps.size() &&
             e.apps[e.cursor].start + longint'(SECTOR_BYTES) * e.apps[e.cursor].sectors <= at)
        e.cursor++;
      if (e.cursor < e.apps.size() && e.apps[e.cursor].start <= at)
        expect_lane[lane] = lane_data(e.apps[e.cursor].key, 32'(int'((at - e.apps[e.cursor].start) / 8)));
      else
        expect_lane[lane] = '0;
    end

    // keep the admission counts that this burst fits
    count = e.maybe_first < 0 ? 0 : e.apps.size() - e.maybe_first;
    keep = '0;
    detail = "";
    for (int k = 0; k <= count; k++) begin
      longint zone_end;
      bit fits = 1'b1;
      if (e.maybe_first >= 0 && !e.cuts[k])
        continue;
      zone_end = cut_end(e, k);
      if (chunk_base + CHUNK_BYTES > zone_end) begin
        if (!(e.finished || e.finish_requested) || chunk_base >= zone_end) begin
          if (detail == "")
            detail = $sformatf("chunk %0d is past the zone end at byte %0d", chunk, zone_end);
          fits = 1'b0;
        end
      end
      for (int lane = 0; lane < 256 && fits; lane++) begin
        logic [63:0] want = chunk_base + 8 * lane < zone_end ? expect_lane[lane] : 64'b0;
        got_lane = w_done[words_at + lane / 4][64 * (lane % 4) +: 64];
        if (got_lane !== want) begin
          fits = 1'b0;
          if (detail == "")
            detail = $sformatf("word %0d lane %0d is %016h, expected %016h", lane / 4, lane % 4, got_lane, want);
        end
      end
      if (fits)
        keep[k] = 1'b1;
    end
    if (keep == 0)
      fail($sformatf("DRAM burst %010h of channel %0d slot %0d chunk %0d: %s", addr, channel, slot, chunk, detail));
    if (e.maybe_first >= 0) begin
      e.cuts &= keep;
      resolve(e);
    end

    // compare with the reference model's vectors
    if (vectors_on) begin
      int at;
      if (!vector_burst_at.exists(addr))
        fail($sformatf("DRAM burst %010h is not among the vectors", addr));
      at = vector_burst_at[addr];
      if (vector_burst_used.exists(at))
        fail($sformatf("DRAM burst %010h repeats a vector burst", addr));
      vector_burst_used[at] = 1'b1;
      if (vector_dram[at][44:40] != id)
        fail($sformatf("DRAM burst %010h has awid %02h, the vectors give %02h", addr, id, vector_dram[at][44:40]));
      for (int w = 0; w < 64; w++)
        if (w_done[words_at + w] !== vector_dram[at + 1 + w])
          fail($sformatf("DRAM burst %010h word %0d differs from the vectors", addr, w));
    end

    e.next_chunk++;
    while (e.full_chunk.size() > 0 && e.full_chunk[0] <= chunk) begin
      void'(e.full_chunk.pop_front());
      void'(e.full_time.pop_front());
    end
    note_fill_first();
    bursts_seen++;
    if (last_burst_channel >= 0)
      handover[last_burst_channel][channel] = 1'b1;
    last_burst_channel = channel;
  endtask

  // a chunk has waited long once wready has been high for IDLE_SLACK cycles since it filled;
  // fill_first is the earliest such fill time over all slots, kept so that the idle cycles of
  // the port do not walk the slots each time
  longint fill_first = -1;

  function automatic void note_fill_first();
    fill_first = -1;
    foreach (epoch_of[i])
      if (epoch_of[i] != null)
        if (epoch_of[i].full_time.size() > 0)
          if (fill_first < 0 || epoch_of[i].full_time[0] < fill_first)
            fill_first = epoch_of[i].full_time[0];
  endfunction

  function automatic bit chunk_waits_long();
    return fill_first >= 0 && fill_first + IDLE_SLACK <= wready_cycles;
  endfunction

  task automatic dram_step();
    bit judged;
    judged = in_reset && cycle >= reset_edge + GRACE_CYCLES;
    if (in_reset) begin
      if (judged && (dram_awvalid || dram_wvalid || dram_bready))
        fail("DRAM port valid or bready while rst_n is asserted");
      dram_reset();
      return;
    end

    // AXI stability while not accepted
    if (prev_awvalid && !prev_awready && (!dram_awvalid || dram_awaddr != prev_awaddr || dram_awid != prev_awid))
      fail("AW request changed before it was accepted");
    if (prev_wvalid && !prev_wready && (!dram_wvalid || dram_wdata != prev_wdata || dram_wlast != prev_wlast))
      fail("W beat changed before it was accepted");

    // address channel
    if (dram_awvalid && dram_awready) begin
      if (dram_awlen != 8'd63 || dram_awsize != 3'd5 || dram_awburst != 2'd1)
        fail($sformatf("AW with awlen %0d awsize %0d awburst %0d", dram_awlen, dram_awsize, dram_awburst));
      aw_addr_queue.push_back(dram_awaddr);
      aw_id_queue.push_back(dram_awid);
      last_progress = cycle;

      // count the channel's bursts that still await their responses
      aw_pending[dram_awid[4:2]]++;
      if (aw_pending[dram_awid[4:2]] > aw_pending_max[dram_awid[4:2]])
        aw_pending_max[dram_awid[4:2]] = aw_pending[dram_awid[4:2]];
      if (aw_pending[dram_awid[4:2]] > RESPONSE_LIMIT)
        fail($sformatf("%0d bursts of channel %0d await their write responses, more than the limit of %0d",
                       aw_pending[dram_awid[4:2]], dram_awid[4:2], RESPONSE_LIMIT));
    end

    // data channel; a chunk waits once wready has been high for a while since it filled, not
    // counting the cycles in which awready is held low, since the W beats may then wait for room
    if (dram_wready && cycle >= aw_low_until)
      wready_cycles++;
    if (gap_check && cycle > release_edge + SETTLED_CYCLES && dram_wready && !dram_wvalid) begin
      if (w_count > 0)
        fail($sformatf("wvalid low inside a burst (after beat %0d) while wready is high", w_count));
      if (chunk_waits_long())
        fail($sformatf("DRAM port idle while a chunk has been full for %0d cycles with wready high", IDLE_SLACK));
    end
    if (dram_wvalid && dram_wready) begin
      if (dram_wstrb != '1)
        fail($sformatf("wstrb %08h", dram_wstrb));
      if (dram_wlast != (w_count == 63))
        fail($sformatf("wlast %0d on beat %0d of a burst", dram_wlast, w_count));
      w_done.push_back(dram_wdata);
      w_count++;
      if (w_count == 64)
        w_count = 0;
      last_progress = cycle;
    end

    // pair bursts with their addresses
    while (aw_addr_queue.size() > 0 && w_done.size() - w_count >= 64) begin
      logic [39:0] addr = aw_addr_queue.pop_front();
      logic [4:0] id = aw_id_queue.pop_front();
      Epoch e = epoch_of[int'(id)];
      int resp = 0;
      check_burst(addr, id, 0);
      for (int w = 0; w < 64; w++)
        void'(w_done.pop_front());
      if (error_armed && int'(id) == error_id) begin
        resp = error_resp;
        error_armed = 1'b0;
      end
      if (error_on_id[int'(id)]) begin
        resp = 2;
        error_on_id[int'(id)] = 1'b0;
      end
      b_id.push_back(int'(id));
      b_resp.push_back(resp);
      b_due.push_back(cycle + urange(1, b_delay_max));
      b_epoch.push_back(e);
    end

    // response channel
    if (dram_bvalid && !dram_bready && cycle > release_edge + SETTLED_CYCLES)
      fail("bready low outside reset");
    if (dram_bvalid && dram_bready) begin
      Epoch e = b_epoch.pop_front();
      int resp = b_resp.pop_front();
      aw_pending[b_id.pop_front() >> 2]--;
      void'(b_due.pop_front());
      b_busy = 1'b0;
      last_progress = cycle;
      if (e != null) begin
        if (resp[1]) begin
          if (!e.write_error)
            e.t_error = cycle;
          e.write_error = 1'b1;
        end else begin
          e.chunks_ok++;
          seq_update(e);
        end
      end
    end
    // Responses leave in burst order, so a held channel also holds any response queued behind it.
    if (!b_busy && b_id.size() > 0 && b_due[0] <= cycle && !b_hold[b_id[0] >> 2]) begin
      b_busy = 1'b1;
      dram_bid <= b_id[0][4:0];
      dram_bresp <= b_resp[0][1:0];
    end
    dram_bvalid <= b_busy;

    prev_awvalid = dram_awvalid;
    prev_awready = dram_awready;
    prev_awaddr = dram_awaddr;
    prev_awid = dram_awid;
    prev_wvalid = dram_wvalid;
    prev_wready = dram_wready;
    prev_wdata = dram_wdata;
    prev_wlast = dram_wlast;

    dram_awready <= (cycle + 1 >= aw_low_until) && (aw_percent >= 100 || chance(aw_percent));
    if (cycle + 1 < w_low_until)
      dram_wready <= 1'b0;
    else if (w_alternate)
      dram_wready <= !dram_wready;
    else if (w_drop_period > 0)
      dram_wready <= (cycle + 1) % w_drop_period != 0;
    else
      dram_wready <= w_percent >= 100 || chance(w_percent);
  endtask

  // ---------------------------------------------------------------------
  // Resets as seen by the bench
  // ---------------------------------------------------------------------

  Append probe;

  // The design's assertions are disabled by a reset register that holds its power-up value until
  // the first reset reaches it, so they stay off from time 0 and come on where judging starts.
  task automatic enable_assertions();
    if (!assertions_enabled) begin
      assertions_enabled = 1'b1;
      $asserton;
      $display("bench: design assertions on at cycle %0d", cycle);
    end
  endtask

  task automatic reset_step();
    if (!rst_n && !in_reset) begin
      in_reset = 1'b1;
      reset_edge = cycle;
      cleared = 1'b0;
      host_abort();
      sequencer_discard();
      dram_reset();
      latency_active = 1'b0;
    end
    if (in_reset && !cleared && cycle >= reset_edge + GRACE_CYCLES) begin
      model_clear();
      cleared = 1'b1;
      enable_assertions();
      if (probe_on_reset) begin
        probe = append(24'hFFFFFE, 1);
        probe.probe = 1'b1;
      end
    end
    if (rst_n && in_reset) begin
      in_reset = 1'b0;
      release_edge = cycle;
      armed = 1'b1;
      if (!cleared) begin
        model_clear();
        cleared = 1'b1;
        enable_assertions();
      end
      last_progress = cycle;
    end
  endtask

  // the whole bench runs on one clock process, so its steps keep a fixed order
  always @(posedge clk) begin
    cycle++;
    reset_step();
    if (armed || (in_reset && cycle >= reset_edge + GRACE_CYCLES)) begin
      host_step();
      sink_step();
      event_step();
      dram_step();
      if (in_reset)
        last_progress = cycle;
      if (cycle - last_progress > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: no transfer on any port for %0d cycles", WATCHDOG_CYCLES));
    end
    if (cycle > cycle_limit)
      fail($sformatf("watchdog: run longer than %0d cycles", cycle_limit));
  end

  // ---------------------------------------------------------------------
  // Ring master
  // ---------------------------------------------------------------------

  bit ring_busy = 1'b0;
  bit ring_got = 1'b0;
  bit ring_error = 1'b0;
  logic [31:0] ring_data;
  int ring_low_cycles = 0;
  int ring_responses = 0;
  longint response_cycle = -1;
  bit ring_prompt_on = 1'b1;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n)
      ring_low_cycles++;
    else
      ring_low_cycles = 0;
    if (ring_low_cycles == RING_GRACE_CYCLES)
      ring_busy = 1'b0;
    if (ring_out_valid && armed) begin
      if (ring_low_cycles >= RING_GRACE_CYCLES)
        fail("ring_out_valid while ring_rst_n is asserted");
      if (!ring_busy)
        fail("ring response without a request");
      ring_got = 1'b1;
      response_cycle = ring_cycle;
      ring_error = ring_out_error;
      ring_data = ring_out_rdata;
      ring_busy = 1'b0;
      ring_responses++;
      last_progress = cycle;
    end
  end

  // one process drives every request, so the callers stay small
  int request_node;
  int request_addr;
  bit request_write;
  logic [31:0] request_wdata;
  bit request_wait;
  bit request_pending = 1'b0;
  bit request_done = 1'b0;

  initial begin
    forever begin
      @(posedge ring_clk);
      if (request_pending) begin
        // Drive just after the edge. Verilator runs these assignments as blocking ones in an initial
        // block, so a flop could otherwise take the new value at the same edge that should see the old.
        #0.1;
        ring_in_valid <= 1'b1;
        ring_in_write <= request_write;
        ring_in_node <= request_node[3:0];
        ring_in_addr <= request_addr[7:0];
        ring_in_wdata <= request_wdata;
        ring_busy = 1'b1;
        ring_got = 1'b0;
        @(posedge ring_clk);
        #0.1;
        ring_in_valid <= 1'b0;
        ring_in_wdata <= $urandom;
        for (int waited = 0; request_wait && !ring_got; waited++) begin
          if (waited > RING_TIMEOUT)
            fail($sformatf("no ring response from node %0d address %02h", request_node, request_addr));
          @(posedge ring_clk);
        end
        request_pending = 1'b0;
        request_done = 1'b1;
      end
    end
  end

  // A register access returns as soon as its response is seen, and one asked for in the ring
  // cycle of that response goes out at the next edge, so that back-to-back accesses leave no idle
  // ring cycles. Any other request goes out at the edge after the next one, which after a reset
  // task with RING_SETTLE_CYCLES is R4. A run that times a request against a reset leaves prompt
  // low and keeps the driver's timing.
  task automatic ring_issue(int node, int addr, bit write, logic [31:0] wdata, bit wait_response = 1'b0,
                            bit prompt = 1'b0);
    if (prompt && ring_prompt_on) begin
      if (ring_cycle != response_cycle)
        @(posedge ring_clk);
      #0.1;
      ring_in_valid <= 1'b1;
      ring_in_write <= write;
      ring_in_node <= node[3:0];
      ring_in_addr <= addr[7:0];
      ring_in_wdata <= wdata;
      ring_busy = 1'b1;
      ring_got = 1'b0;
      @(posedge ring_clk);
      #0.1;
      ring_in_valid <= 1'b0;
      ring_in_wdata <= $urandom;
      for (int waited = 0; wait_response && !ring_got; waited++) begin
        if (waited > RING_TIMEOUT)
          fail($sformatf("no ring response from node %0d address %02h", node, addr));
        @(posedge ring_clk or posedge ring_got);
      end
      return;
    end
    request_node = node;
    request_addr = addr;
    request_write = write;
    request_wdata = wdata;
    request_wait = wait_response;
    request_done = 1'b0;
    request_pending = 1'b1;
    while (!request_done)
      @(posedge ring_clk);
  endtask

  task automatic do_ring(int node, int addr, bit write, logic [31:0] wdata, int expect_error,
                         bit check, logic [31:0] mask, logic [31:0] value, string what);
    ring_issue(node, addr, write, wdata, 1'b1, 1'b1);
    if (expect_error <= 1 && ring_error != expect_error[0])
      fail($sformatf("ring %s node %0d addr %02h: error %0d, expected %0d", write ? "write" : "read",
                     node, addr, ring_error, expect_error));
    if (check && (ring_data & mask) != (value & mask))
      fail($sformatf("%s: node %0d addr %02h reads %08h, expected %08h under mask %08h",
                     what, node, addr, ring_data, value, mask));
  endtask

  task automatic do_read(int node, int addr, output logic [31:0] rdata);
    do_ring(node, addr, 1'b0, 32'b0, 0, 1'b0, 32'b0, 32'b0, "");
    rdata = ring_data;
  endtask

  // a node whose clk logic is still leaving reset answers with an error
  task automatic do_read_settled(int node, int addr);
    ring_error = 1'b1;
    for (int tries = 0; tries < 40 && ring_error; tries++)
      ring_issue(node, addr, 1'b0, 32'b0, 1'b1, 1'b1);
    if (ring_error)
      fail($sformatf("node %0d still answers with an error long after reset", node));
  endtask

  // ---------------------------------------------------------------------
  // Zone handling through the ring
  // ---------------------------------------------------------------------

  task automatic do_open_zone(int channel, int slot, int zone, int capacity);
    int entry = channel * 4 + slot;
    Epoch e;
    e = epoch_of[entry];
    if (flushed_short(e))
      fail($sformatf("channel %0d slot %0d flushed %0d chunks before its re-open, its data needs %0d",
                     channel, slot, e.next_chunk, (e.end_all + CHUNK_BYTES - 1) / CHUNK_BYTES));
    do_ring(channel + 1, CH_ZONE + slot, 1'b1, 32'h1, 0, 1'b0, 0, 0, "");
    do_ring(0, TOP_MAP_SELECT, 1'b1, entry, 0, 1'b0, 0, 0, "");
    do_ring(0, TOP_MAP_ZONE, 1'b1, zone, 0, 1'b0, 0, 0, "");
    do_ring(0, TOP_MAP_CAPACITY, 1'b1, capacity, 0, 1'b0, 0, 0, "");
    e = new();
    e.id = ++epoch_count;
    e.channel = channel;
    e.slot = slot;
    e.zone = zone;
    e.last_due = cycle;
    epoch_of[entry] = e;
    note_fill_first();
    map_zone[entry] = zone;
    map_capacity[entry] = capacity;
    do_ring(0, TOP_MAP_COMMAND, 1'b1, 32'h1, 0, 1'b0, 0, 0, "");
    map_state[entry] = MAP_OPEN;
  endtask

  task automatic do_finish_zone(int entry, int expect_error);
    Epoch e = epoch_of[entry];
    do_ring(0, TOP_MAP_SELECT, 1'b1, entry, 0, 1'b0, 0, 0, "");
    window_entry[entry] = 1'b1;
    demote_unstarted(e, 1'b1);
    if (e != null)
      e.finish_requested = 1'b1;
    ring_issue(0, TOP_MAP_COMMAND, 1'b1, 32'h2, 1'b1, 1'b1);
    window_entry[entry] = 1'b0;
    if (ring_error != expect_error[0])
      fail($sformatf("FINISH of entry %0d: error %0d, expected %0d", entry, ring_error, expect_error));
    if (!ring_error) begin
      map_state[entry] = MAP_FINISHING;
      if (e != null)
        e.finished = 1'b1;
    end else if (!decided(e)) begin
      e.cuts = 64'b1 << (e.apps.size() - e.maybe_first);
      resolve(e);
    end
    if (e != null)
      seq_update(e);
  endtask

  logic [7:0] offline_mask = '0;

  task automatic do_set_offline(logic [7:0] mask);
    for (int c = 0; c < 8; c++) begin
      if (mask[c] && !offline_mask[c]) begin
        window_offline[c] = 1'b1;
        for (int s = 0; s < 4; s++)
          demote_unstarted(epoch_of[c * 4 + s], 1'b0);
      end
      if (!mask[c] && offline_mask[c])
        for (int s = 0; s < 4; s++)
          if (!decided(epoch_of[c * 4 + s]))
            fail("bench: channel put online with undecided appends");
    end
    do_ring(0, TOP_OFFLINE, 1'b1, {24'b0, mask}, 0, 1'b0, 0, 0, "");
    for (int c = 0; c < 8; c++) begin
      window_offline[c] = 1'b0;
      offline_known[c] = mask[c];
    end
    offline_mask = mask;
  endtask

  // ---------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_host_idle();
    while (cmd_queue.size() > 0 || data_queue.size() > 0 || cmd_busy || data_busy)
      @(posedge clk);
  endtask

  task automatic wait_completions();
    wait_host_idle();
    while (by_tag.size() > 0)
      @(posedge clk);
  endtask

  task automatic do_wait_slot_idle(int channel, int slot);
    logic [31:0] rdata = 32'h8;
    int tries = 0;
    while (rdata[3]) begin
      wait_cycles(50);
      do_read(channel + 1, CH_ZONE + slot, rdata);
      if (++tries > 200)
        fail($sformatf("slot %0d of channel %0d stays busy", slot, channel));
    end
  endtask

  // Select the entry once and poll its state, since nothing else writes MAP_SELECT meanwhile.
  // The virus and sustained runs select it again before each poll, as they always did.
  task automatic do_wait_map_idle(int entry, bit selected = 1'b0);
    logic [31:0] rdata = 32'h1;
    int tries = 0;
    if (!selected)
      do_ring(0, TOP_MAP_SELECT, 1'b1, entry, 0, 1'b0, 0, 0, "");
    while (rdata[1:0] != MAP_IDLE) begin
      if (tries > 0 && !ring_prompt_on)
        do_ring(0, TOP_MAP_SELECT, 1'b1, entry, 0, 1'b0, 0, 0, "");
      do_read(0, TOP_MAP_STATE, rdata);
      if (++tries > 400)
        fail($sformatf("map entry %0d never returns to IDLE", entry));
    end
    map_state[entry] = MAP_IDLE;
    finishing_sure[entry] = 1'b0;
  endtask

  task automatic do_wait_status(int channel, int bit_index, int polls, int spacing, string what);
    logic [31:0] rdata = 32'h0;
    int tries = 0;
    while (!rdata[bit_index]) begin
      wait_cycles(spacing);
      do_read(channel + 1, CH_STATUS, rdata);
      if (++tries > polls)
        fail($sformatf("channel %0d: %s never happens", channel, what));
    end
  endtask

  // finish every open zone, let the sequencer pad, and check that all is returned
  task automatic do_drain_all();
    wait_host_idle();

    // Finish every open zone. With the host idle its entry returns to IDLE at once, so its state
    // is read while it is still selected, and the completions drain meanwhile. The virus and
    // sustained runs keep the order of finishes, completions and then states, which sets their
    // length and so the average power that the power checks take from them.
    foreach (map_state[e])
      if (map_state[e] == MAP_OPEN) begin
        do_finish_zone(e, 0);
        if (ring_prompt_on)
          do_wait_map_idle(e, 1'b1);
      end
    if (ring_prompt_on)
      foreach (map_state[e])
        if (map_state[e] == MAP_FINISHING)
          do_wait_map_idle(e);
    wait_completions();
    wait_cycles(100);
    foreach (epoch_of[e])
      if (flushed_short(epoch_of[e]))
        fail($sformatf("channel %0d slot %0d flushed %0d chunks, its data needs %0d", e / 4, e % 4,
                       epoch_of[e].next_chunk, (epoch_of[e].end_all + CHUNK_BYTES - 1) / CHUNK_BYTES));
    if (aw_addr_queue.size() != 0 || w_done.size() != 0 || w_count != 0)
      fail("DRAM port left a burst incomplete");
    for (int c = 0; c < 8; c++) begin
      bit used = 1'b0;
      for (int s = 0; s < 4; s++)
        if (epoch_of[c * 4 + s] != null)
          used = 1'b1;
      if (!used)
        continue;
      do_ring(0, TOP_CREDITS + c, 1'b0, 0, 0, 1'b1, 32'h7F, DEPTH, $sformatf("credits of channel %0d after the drain", c));
      do_ring(c + 1, CH_STATUS, 1'b0, 0, 0, 1'b1, 32'h003F0007, 32'h2, $sformatf("status of channel %0d after the drain", c));
    end
    foreach (map_state[e])
      if (map_state[e] == MAP_FINISHING)
        do_wait_map_idle(e);
  endtask

  // every clk register back at its reset value; after the first reset the map is skipped and
  // only the channels that carry traffic and the farthest one are read
  task automatic do_check_idle_state(string after, bit all_channels);
    do_read_settled(0, TOP_ID);
    do_read_settled(8, CH_ID);
    do_ring(0, TOP_OFFLINE, 1'b0, 0, 0, 1'b1, 32'hFF, 32'h0, {"OFFLINE after ", after});
    do_ring(0, TOP_DRAM_BASE, 1'b0, 0, 0, 1'b1, 32'h7FF, 32'h0, {"DRAM_BASE after ", after});
    for (int e = 0; e < MAP_ENTRIES && all_channels; e += 5) begin
      do_ring(0, TOP_MAP_SELECT, 1'b1, e, 0, 1'b0, 0, 0, "");
      do_ring(0, TOP_MAP_STATE, 1'b0, 0, 0, 1'b1, 32'h3, MAP_IDLE, {"map state after ", after});
    end
    for (int c = 0; c < 8; c++) begin
      if (!all_channels && c != 0 && c != 2 && c != 7)
        continue;
      do_ring(0, TOP_CREDITS + c, 1'b0, 0, 0, 1'b1, 32'h7F, DEPTH, {"credits after ", after});
      do_ring(c + 1, CH_STATUS, 1'b0, 0, 0, 1'b1, 32'h003F3FFF, 32'h2, {"channel status after ", after});
    end
    for (int s = 0; s < 4; s++)
      do_ring(1, CH_ZONE + s, 1'b0, 0, 0, 1'b1, 32'hF, 32'h0, {"zone state after ", after});
    offline_mask = '0;
  endtask

  // ---------------------------------------------------------------------
  // Services: the runs call these through one process, which keeps the
  // generated code of the run tasks small
  // ---------------------------------------------------------------------

  localparam int SVC_RING = 1;
  localparam int SVC_OPEN = 2;
  localparam int SVC_FINISH = 3;
  localparam int SVC_OFFLINE = 4;
  localparam int SVC_MAP_IDLE = 5;
  localparam int SVC_SLOT_IDLE = 6;
  localparam int SVC_STATUS = 7;
  localparam int SVC_DRAIN = 8;
  localparam int SVC_IDLE_STATE = 9;
  localparam int SVC_SETTLED = 10;

  int service_op;
  int service_arg [5];
  logic [31:0] service_data [3];
  string service_text;
  bit service_pending = 1'b0;
  bit service_done = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      if (service_pending) begin
        case (service_op)
          SVC_RING: do_ring(service_arg[0], service_arg[1], service_arg[2][0], service_data[0], service_arg[3],
                            service_arg[4][0], service_data[1], service_data[2], service_text);
          SVC_OPEN: do_open_zone(service_arg[0], service_arg[1], service_arg[2], service_arg[3]);
          SVC_FINISH: do_finish_zone(service_arg[0], service_arg[1]);
          SVC_OFFLINE: do_set_offline(service_data[0][7:0]);
          SVC_MAP_IDLE: do_wait_map_idle(service_arg[0]);
          SVC_SLOT_IDLE: do_wait_slot_idle(service_arg[0], service_arg[1]);
          SVC_STATUS: do_wait_status(service_arg[0], service_arg[1], service_arg[2], service_arg[3], service_text);
          SVC_DRAIN: do_drain_all();
          SVC_IDLE_STATE: do_check_idle_state(service_text, service_arg[0][0]);
          SVC_SETTLED: do_read_settled(service_arg[0], service_arg[1]);
          default: fail("bench: unknown service");
        endcase
        service_pending = 1'b0;
        service_done = 1'b1;
      end
    end
  end

  task automatic service(int op, int a0 = 0, int a1 = 0, int a2 = 0, int a3 = 0, int a4 = 0,
                         logic [31:0] d0 = '0, logic [31:0] d1 = '0, logic [31:0] d2 = '0, string text = "",
                         bit opener = 1'b0);
    // every other access waits for the background opens, so the ring order stays as written
    while (!opener && (soon_busy || soon_zone.size() > 0))
      @(posedge clk);
    service_op = op;
    service_arg[0] = a0;
    service_arg[1] = a1;
    service_arg[2] = a2;
    service_arg[3] = a3;
    service_arg[4] = a4;
    service_data[0] = d0;
    service_data[1] = d1;
    service_data[2] = d2;
    service_text = text;
    service_done = 1'b0;
    service_pending = 1'b1;
    while (!service_done)
      @(posedge clk);
  endtask

  task automatic ring_write(int node, int addr, logic [31:0] wdata, bit expect_error = 1'b0);
    service(SVC_RING, node, addr, 1, int'(expect_error), 0, wdata);
  endtask

  task automatic ring_read(int node, int addr, output logic [31:0] rdata, input bit expect_error = 1'b0);
    service(SVC_RING, node, addr, 0, int'(expect_error));
    rdata = ring_data;
  endtask

  task automatic ring_access(int node, int addr, bit write, logic [31:0] wdata,
                             output bit error, output logic [31:0] rdata);
    service(SVC_RING, node, addr, int'(write), 2, 0, wdata);
    error = ring_error;
    rdata = ring_data;
  endtask

  task automatic ring_check(int node, int addr, logic [31:0] mask, logic [31:0] value, string what);
    service(SVC_RING, node, addr, 0, 0, 1, 32'b0, mask, value, what);
  endtask

  task automatic ring_read_settled(int node, int addr);
    service(SVC_SETTLED, node, addr);
  endtask

  task automatic set_base(logic [10:0] base);
    ring_write(0, TOP_DRAM_BASE, {21'b0, base});
    dram_base = base;
  endtask

  task automatic open_zone(int channel, int slot, int zone, int capacity);
    service(SVC_OPEN, channel, slot, zone, capacity);
  endtask

  // Open a zone in the background. The host holds back the descriptors and data of a zone until
  // its open is done, and streams the appends of zones already open meanwhile; any other ring
  // access waits until every queued open is done.
  task automatic open_zone_soon(int channel, int slot, int zone, int capacity);
    soon_channel.push_back(channel);
    soon_slot.push_back(slot);
    soon_zone.push_back(zone);
    soon_capacity.push_back(capacity);
    opening[zone] = opening.exists(zone) ? opening[zone] + 1 : 1;
    -> soon_kick;
  endtask

  initial begin
    forever begin
      @(soon_kick);
      soon_busy = 1'b1;
      while (soon_zone.size() > 0) begin
        service(SVC_OPEN, soon_channel[0], soon_slot[0], soon_zone[0], soon_capacity[0], 0, '0, '0, '0, "", 1'b1);
        opening[soon_zone[0]] = opening[soon_zone[0]] - 1;
        if (opening[soon_zone[0]] == 0)
          opening.delete(soon_zone[0]);
        void'(soon_channel.pop_front());
        void'(soon_slot.pop_front());
        void'(soon_zone.pop_front());
        void'(soon_capacity.pop_front());
      end
      soon_busy = 1'b0;
    end
  end

  task automatic finish_zone(int entry, bit expect_error = 1'b0);
    service(SVC_FINISH, entry, int'(expect_error));
  endtask

  task automatic set_offline(logic [7:0] mask);
    service(SVC_OFFLINE, 0, 0, 0, 0, 0, {24'b0, mask});
  endtask

  task automatic wait_map_idle(int entry);
    service(SVC_MAP_IDLE, entry);
  endtask

  task automatic wait_slot_idle(int channel, int slot);
    service(SVC_SLOT_IDLE, channel, slot);
  endtask

  task automatic wait_drained(int channel);
    service(SVC_STATUS, channel, 1, 200, 0, 0, '0, '0, '0, "drained");
  endtask

  task automatic wait_bist_done(int channel);
    service(SVC_STATUS, channel, 6, 300, 0, 0, '0, '0, '0, "BIST done");
  endtask

  task automatic drain_all();
    service(SVC_DRAIN);
  endtask

  task automatic check_idle_state(string after, bit all_channels = 1'b0);
    service(SVC_IDLE_STATE, int'(all_channels), 0, 0, 0, 0, '0, '0, '0, after);
  endtask

  task automatic finish_run();
    // a check that failed in this time step has already called $finish
    if (failed)
      return;
    $display("FIGURE cycles %0d", cycle);
    $display("bench: %0d appends, %0d completions, %0d bursts, %0d events, %0d latency checks (max %0d cycles)",
             append_count, completions_seen, bursts_seen, events_sent, latency_checks, latency_max);
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  task automatic core_reset(real length_ns = RESET_NS);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(real length_ns = RESET_NS, int settle = 0);
    @(posedge ring_clk);
    #(1.3);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    repeat (settle) @(posedge ring_clk);
  endtask

  task automatic both_reset(real length_ns = RESET_NS, int settle = 0);
    @(posedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (settle) @(posedge ring_clk);
  endtask

  // ---------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------
  //
  // smoke         a few appends on channels 0 and 7 through placement, DRAM, events and completions
  // sustained     two zones per channel at full host rate, FIGURE host_rate_pct (at least 99.9)
  // virus         power workload: random data at full rate on eight channels, then on channel 0 alone
  // splits        reference-model vectors, then page, unit and group splits in every residue phase
  // zones         interleave, ring finish against traffic, capacity reached and exceeded, re-open, a
  //               zone that reaches its capacity one lane into a chunk, map entry patterns meanwhile
  // tracker_full  one-sector appends fill the tracker over one and four zones, then every channel's at
  //               once; head slot, write error, busy slots; a descriptor waiting for a credit when its
  //               zone is finished completes CLOSED
  // dram          wready low for 1,500 cycles, wready every second cycle, one-cycle drops across paced
  //               bursts, SLVERR and DECERR, awready held low, hand-overs, six zones of channel 7
  //               flushed back to back while the host writes; then write responses held, at most 48
  //               bursts awaiting them, not drained and BIST refused until they return
  // errors        the top's completion buffer full, unknown zone, zero count, past capacity, offline,
  //               finish against a waiting append, tlast, a write error after an event (errors and
  //               late_error), a slot kept busy by a held error response of its old zone, then reopened
  // resets        random start, each reset alone and both, minimum lengths, sweeps over ring transfers
  //               to channel 0 and to the top, a top request in rst_n; then each reset from a random
  //               state in mid-traffic, requests in rst_n and in its first ring cycle, ring_rst_n and
  //               both resets in each cycle of a channel read and of a map write (reset_cases); then
  //               rst_n rising across ZONE_s writes to channels 0, 3 and 7
  // ring          every register, refused commands, map writes against lookups, then a request in
  //               each ring cycle from ring_rst_n falling to the first answered one, and a FINISH cut
  //               while the command queue is full (ring_window); map field writes with the queue full
  // events        wordline pairing, late units, events against admissions, latency, slots taking turns,
  //               satisfied appends under a later write error and a repeated event
  // mbist         refusals in traffic, pass and fail on an offline drained channel, a bit stuck at 0
  //               on the other seven at once, traffic after
  // wide_offset   8,192 sectors into one zone and two appends past them, about 1.05 million cycles;
  //               outside sign-off's twelve runs, which share 40 seconds (make sim-wide-offset)
  //
  // reset_cases, late_error and ring_window also run alone under their own names, after the usual
  // first reset

  // ---------------------------------------------------------------------
  // smoke
  // ---------------------------------------------------------------------

  task automatic test_smoke();
    set_base(11'h3A5);
    open_zone_soon(0, 0, 24'h000100, 1000);
    open_zone_soon(7, 3, 24'h000200, 1000);
    void'(append(24'h000100, 1, 1'b1));
    void'(append(24'h000200, 2, 1'b1));
    void'(append(24'h000100, 5, 1'b1));
    void'(append(24'h000100, 3, 1'b1));
    void'(append(24'h000200, 1, 1'b1));
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // sustained
  // ---------------------------------------------------------------------

  task automatic test_sustained();
    real percent;

    // Keep the driver's original ring and drain timing here too. The power checks of the
    // sustained configurations average over the whole run, and the virus run must stay the
    // busier of the two, so this run keeps its length.
    ring_prompt_on = 1'b0;
    for (int c = 0; c < 8; c++) begin
      open_zone(c, 0, 24'h001000 + c, 100000);
      open_zone(c, 2, 24'h001100 + c, 100000);
    end
    sink_percent = 90;
    aw_percent = 80;
    b_delay_max = 20;
    data_gap_max = 24;
    wait_cycles(20);
    rate_on = 1'b1;
    for (int i = 0; i < 28; i++)
      void'(append(24'h001000 + urange(0, 7) + (chance(50) ? 24'h100 : 0), urange(3, 12)));
    wait_host_idle();
    rate_on = 1'b0;
    percent = 100.0 * real'(host_accepted) / real'(host_offered);
    $display("FIGURE host_rate_pct %0.3f", percent);
    $display("bench: host offered a beat in %0d cycles and %0d were accepted", host_offered, host_accepted);
    if (percent < 99.9)
      fail($sformatf("host rate %0.3f%% is below 99.9%%", percent));
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // virus
  // ---------------------------------------------------------------------

  task automatic test_virus();
    // Keep the driver's original ring timing here. The partition's full-rate window in the power
    // runs is fixed in time (29,500 to 40,500 ns), and shorter opens would move channel 0's
    // phase out from under it.
    ring_prompt_on = 1'b0;
    for (int c = 0; c < 8; c++)
      open_zone(c, c % 4, 24'h002000 + c, 100000);
    open_zone(0, 1, 24'h002100, 100000);
    b_delay_max = 2;
    sequencer_delay_min = 4;
    sequencer_delay_max = 12;

    // spread over all eight channels, one after the other
    for (int i = 0; i < 24; i++)
      void'(append(24'h002000 + (i % 8), urange(5, 9)));

    // full rate on channel 0 alone, into one zone that grows past unit 6
    for (int i = 0; i < 12; i++)
      void'(append(24'h002000, urange(7, 9)));
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // splits
  // ---------------------------------------------------------------------

  Append vector_append [int];

  task automatic run_vectors();
    int ops = 0;
    int bursts;
    int expected;
    $readmemh("tests/cases/splits_ops.hex", vector_ops);
    $readmemh("tests/cases/splits_dram.hex", vector_dram);
    $readmemh("tests/cases/splits_cpl.hex", vector_cpl);
    bursts = int'(vector_dram[0]);
    expected = int'(vector_cpl[0]);
    if (bursts <= 0 || bursts > 120 || expected <= 0 || expected > 1000)
      fail("splits vectors unreadable");
    for (int b = 0; b < bursts; b++)
      vector_burst_at[vector_dram[1 + 65 * b][39:0]] = 1 + 65 * b;
    vector_burst_used.delete();
    vectors_on = 1'b1;
    $display("bench: reading %0d vector bursts and %0d vector completions", bursts, expected);
    forever begin
      logic [127:0] op = vector_ops[ops++];
      case (op[127:124])
        4'd1: begin
          int node = int'(op[123:120]);
          int addr = int'(op[119:112]);
          logic [31:0] data = op[31:0];
          if (node == 0 && addr == TOP_DRAM_BASE)
            set_base(data[10:0]);
          else if (node > 0 && addr >= CH_ZONE && addr < CH_ZONE + 4) begin
            // slot open, then MAP_SELECT, MAP_ZONE, MAP_CAPACITY and OPEN
            logic [127:0] select = vector_ops[ops];
            logic [127:0] zone = vector_ops[ops + 1];
            logic [127:0] capacity = vector_ops[ops + 2];
            ops += 4;
            if (int'(select[4:0]) != (node - 1) * 4 + addr - CH_ZONE)
              fail("splits vectors: open sequence out of order");
            open_zone(node - 1, addr - CH_ZONE, int'(zone[23:0]), int'(capacity[17:0]));
          end else if (node == 0 && addr == TOP_MAP_SELECT) begin
            logic [127:0] command = vector_ops[ops++];
            if (command[119:112] != TOP_MAP_COMMAND || command[1:0] != 2'd2)
              fail("splits vectors: unknown ring sequence");
            finish_zone(int'(data[4:0]));
          end else
            fail("splits vectors: unknown ring write");
        end
        4'd2: begin
          Append a;
          if (by_tag.exists(int'(op[79:64])))
            fail("splits vectors: tag in use");
          a = append(int'(op[111:88]), int'(op[87:80]), 1'b0, TLAST_NORMAL, int'(op[79:64]), op[63:32]);
          vector_append[a.tag] = a;
        end
        4'd3: wait_host_idle();
        4'd15: break;
        default: fail("splits vectors: unknown operation");
      endcase
    end
    wait_completions();
    wait_cycles(100);
    vectors_on = 1'b0;

    // every vector burst was seen, and every completion matches
    if (vector_burst_used.size() != bursts)
      fail($sformatf("%0d of %0d vector bursts seen", vector_burst_used.size(), bursts));
    if (vector_append.size() != expected)
      fail($sformatf("%0d appends driven, the vectors complete %0d", vector_append.size(), expected));
    for (int i = 1; i <= expected; i++) begin
      logic [63:0] line = vector_cpl[i];
      int tag = int'(line[63:48]);
      Append a;
      if (!vector_append.exists(tag))
        fail($sformatf("vector completion of tag %04h was never driven", tag));
      a = vector_append[tag];
      if (a.status_seen != int'(line[29:28]) || (a.status_seen == 0 && a.wp != int'(line[47:30])))
        fail($sformatf("tag %04h completed with status %0d offset %0d, the vectors give status %0d offset %0d",
                       tag, a.status_seen, a.wp, line[29:28], line[47:30]));
      if (a.status_seen == 0 && (a.channel != int'(line[27:24]) || a.slot != int'(line[23:22])))
        fail($sformatf("tag %04h went to channel %0d slot %0d, the vectors give channel %0d slot %0d",
                       tag, a.channel, a.slot, line[27:24], line[23:22]));
    end
    $display("bench: vector run matched %0d bursts and %0d completions", bursts, expected);
  endtask

  task automatic test_splits();
    sink_percent = 80;
    w_percent = 85;
    aw_percent = 90;
    run_vectors();

    // random sizes over two zones of channel 0 and one of channel 5
    open_zone_soon(0, 1, 24'h003001, 100000);
    open_zone_soon(0, 3, 24'h003003, 100000);
    open_zone_soon(5, 2, 24'h003052, 100000);
    beat_gap_percent = 5;
    for (int i = 0; i < 22; i++) begin
      int pick = urange(0, 2);
      if (pick == 0)
        void'(append(24'h003001, urange(3, 12)));
      else if (pick == 1)
        void'(append(24'h003003, urange(3, 12)));
      else
        void'(append(24'h003052, urange(2, 12)));
    end
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // zones
  // ---------------------------------------------------------------------

  task automatic test_zones();
    Epoch held;
    Append long_append;
    sink_percent = 85;
    w_percent = 90;
    beat_gap_percent = 3;

    // interleave four zones of channel 0 and one of channel 4
    for (int s = 0; s < 4; s++)
      open_zone_soon(0, s, 24'h004000 + s, 100000);
    open_zone_soon(4, 2, 24'h004042, 100000);
    for (int i = 0; i < 10; i++) begin
      int pick = urange(0, 4);
      void'(append(pick == 4 ? 24'h004042 : 24'h004000 + pick, urange(6, 10)));
    end

    // finish zone 1 from the ring while its appends still arrive
    for (int i = 0; i < 10; i++)
      void'(append(i % 2 == 0 ? 24'h004001 : 24'h004000 + urange(0, 3), urange(6, 8)));
    while (data_queue.size() > 8)
      @(posedge clk);
    held = epoch_of[1];
    held.hold = 1'b1;
    finish_zone(1);
    wait_host_idle();

    // a slot is re-opened only when idle; the map refuses commands out of order
    wait_map_idle(1);
    ring_write(1, CH_ZONE + 1, 32'h1, 1'b1);
    ring_check(1, CH_STATUS, 32'h100, 32'h100, "open refused flag");
    ring_check(1, CH_ZONE + 1, 32'hF, 32'hA, "finished slot with waiting appends");
    ring_write(0, TOP_MAP_SELECT, 0);
    ring_write(0, TOP_MAP_COMMAND, 32'h1, 1'b1);
    ring_write(0, TOP_MAP_ZONE, 32'h00ABCD, 1'b1);
    ring_check(0, TOP_MAP_ZONE, 32'hFFFFFF, 32'h004000, "zone of an open entry after a refused write");
    ring_write(0, TOP_MAP_SELECT, 31);
    ring_write(0, TOP_MAP_COMMAND, 32'h2, 1'b1);
    ring_write(1, CH_CONTROL, 32'h2);
    ring_check(1, CH_STATUS, 32'h3C0, 32'h0, "status after clear");
    held.hold = 1'b0;
    seq_update(held);
    wait_slot_idle(0, 1);
    ring_check(1, CH_ZONE + 1, 32'hF, 32'h2, "finished idle slot");
    open_zone(0, 1, 24'h004011, 100000);
    ring_check(1, CH_ZONE + 1, 32'hF, 32'h1, "re-opened slot");
    ring_check(1, CH_ZONE_WP + 1, 32'h3FFFF, 32'h0, "write pointer of the re-opened slot");
    for (int i = 0; i < 3; i++)
      void'(append(24'h004011, urange(6, 9)));
    wait_host_idle();

    // an entry stays FINISHING while its last admitted append still streams
    open_zone(2, 2, 24'h004022, 100000);
    long_append = append(24'h004022, 3);
    while (!(data_busy && data_current == long_append && data_beat > 100))
      @(posedge clk);
    host_hold = 1'b1;
    finish_zone(10);
    ring_write(0, TOP_MAP_SELECT, 10);
    ring_check(0, TOP_MAP_STATE, 32'h3, MAP_FINISHING, "state while the last append streams");
    host_hold = 1'b0;
    wait_host_idle();
    wait_map_idle(10);

    // capacity reached exactly
    open_zone(2, 0, 24'h004020, 10);
    void'(append(24'h004020, 3));
    void'(append(24'h004020, 3));
    void'(append(24'h004020, 4));
    void'(append(24'h004020, 2));
    wait_host_idle();
    wait_map_idle(8);

    // capacity exceeded, then reached
    open_zone(2, 1, 24'h004021, 10);
    void'(append(24'h004021, 4));
    void'(append(24'h004021, 7));
    wait_host_idle();
    ring_write(0, TOP_MAP_SELECT, 9);
    ring_check(0, TOP_MAP_CAPACITY, 32'h3FFFF, 6, "remaining capacity");
    ring_check(0, TOP_MAP_STATE, 32'h3, MAP_OPEN, "state after a refused append");
    void'(append(24'h004021, 6));
    wait_host_idle();
    wait_map_idle(9);
    void'(append(24'h004021, 1));
    wait_host_idle();
    wait_cycles(50);
    ring_check(3, CH_ZONE_WP + 1, 32'h3FFFF, 10, "write pointer of a full zone");
    ring_check(3, CH_ZONE + 1, 32'h3, 32'h2, "zone closed at its capacity");

    // 257 sectors end one lane past a chunk boundary, and the last beat of the append that
    // reaches the capacity completes that chunk, so the finish queues the one-lane chunk
    // right behind it. Both ports run at full rate here, since stalls would only lengthen its
    // 33,000 beats.
    w_percent = 100;
    beat_gap_percent = 0;
    open_zone(3, 2, 24'h004032, 257);
    void'(append(24'h004032, 253));
    void'(append(24'h004032, 4));

    // the map entries of channels 1, 5, 6 and 7, which carry no zone in this run, take patterns
    // while the data streams
    map_patterns(32'hFFF000F0, 7);
    $display("bench: map entry patterns checked by cycle %0d", cycle);
    wait_host_idle();
    wait_map_idle(14);
    ring_check(4, CH_ZONE_WP + 2, 32'h3FFFF, 257, "write pointer of a zone closed one lane into a chunk");
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // tracker_full
  // ---------------------------------------------------------------------

  // wait until the host has data to send but no beat was taken for a while
  task automatic wait_host_stalled(int quiet);
    longint since = cycle;
    while (!(data_busy && cycle - last_host_beat >= quiet && cycle - since >= quiet))
      @(posedge clk);
  endtask

  // wait until every admitted append of a slot has completed
  task automatic wait_slot_appends(int entry);
    Epoch e = epoch_of[entry];
    while (e.apps.size() > 0 && !e.apps[$].done)
      @(posedge clk);
  endtask

  // the channel's status with a full tracker whose oldest append is in head_slot
  function automatic logic [31:0] full_status(int head_slot);
    return (32'(DEPTH) << 16) | (32'(head_slot) << 3) | 32'h5;
  endfunction

  // count a slot's appends whose data has started, or is all in
  function automatic int streamed_count(int entry, bit complete_only);
    int count = 0;
    Epoch e = epoch_of[entry];
    if (e == null)
      return 0;
    foreach (e.apps[i])
      if (complete_only ? e.apps[i].t_last >= 0 : e.apps[i].t_first >= 0)
        count++;
    return count;
  endfunction

  // write a pattern into every map entry in the mask, read it back, then read the others' again
  task automatic map_patterns(logic [31:0] entries, int salt);
    logic [23:0] zone_value [MAP_ENTRIES];
    logic [17:0] capacity_value [MAP_ENTRIES];
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      zone_value[e] = 24'((32'(e + salt) * 32'h9E3779B1) >> 5);
      capacity_value[e] = 18'((32'(e + salt) * 32'h85EBCA77) >> 9);
    end
    for (int e = 0; e < MAP_ENTRIES; e++) begin
      if (!entries[e])
        continue;
      ring_write(0, TOP_MAP_SELECT, e);
      ring_write(0, TOP_MAP_ZONE, {8'hA5, zone_value[e]});
      ring_write(0, TOP_MAP_CAPACITY, {14'h2A5A, capacity_value[e]});
      ring_check(0, TOP_MAP_ZONE, 32'hFFFFFFFF, zone_value[e], "zone of an idle map entry");
      ring_check(0, TOP_MAP_CAPACITY, 32'hFFFFFFFF, capacity_value[e], "capacity of an idle map entry");
    end
    for (int e = MAP_ENTRIES - 1; e >= 0; e--) begin
      if (!entries[e])
        continue;
      ring_write(0, TOP_MAP_SELECT, e);
      ring_check(0, TOP_MAP_CAPACITY, 32'hFFFFFFFF, capacity_value[e], "capacity of an idle map entry, read again");
      ring_check(0, TOP_MAP_STATE, 32'hFFFFFFFF, MAP_IDLE, "state of an idle map entry");
    end
  endtask

  task automatic test_tracker_full();
    sink_percent = 100;

    // one zone: DEPTH one-sector appends never reach the end of a wordline group, so the
    // next descriptor waits for a credit and no beat of its data is taken; the top may hold
    // that descriptor, so only data counts
    open_zone(0, 0, 24'h005000, 100000);
    open_zone(6, 1, 24'h005061, 100000);
    void'(append(24'h005061, 6));
    for (int i = 0; i < DEPTH + 4; i++)
      void'(append(24'h005000, 1));
    wait_host_stalled(400);
    if (streamed_count(0, 1'b0) != DEPTH || streamed_count(0, 1'b1) != DEPTH)
      fail($sformatf("%0d appends streamed into a full tracker of %0d entries (%0d with all their data)",
                     streamed_count(0, 1'b0), DEPTH, streamed_count(0, 1'b1)));
    if (completions_seen != 0)
      fail("a completion came from a full tracker before any unit of its group was programmed");
    ring_check(1, CH_STATUS, 32'h003F001F, full_status(0), "status of a full tracker");
    ring_check(0, TOP_CREDITS + 0, 32'h7F, 0, "credits of a full tracker");
    finish_zone(0);
    while (by_tag.size() > 1)
      @(posedge clk);
    wait_cycles(50);
    ring_check(0, TOP_CREDITS + 0, 32'h7F, DEPTH, "credits after the finish");
    $display("bench: one zone filled and finished by cycle %0d", cycle);

    // four zones of one channel: slot 0 takes most entries, slot 1 two and slot 2 one, then
    // slot 3 the rest; the last three of slot 3 and one of slot 2 wait for credits. With 16
    // entries slot 2's append is the twelfth oldest and slot 3's first the thirteenth, so the
    // head slot shows whether the age order keeps them apart.
    wait_slot_idle(0, 0);
    for (int s = 0; s < 4; s++)
      open_zone_soon(0, s, 24'h005100 + s, 100000);
    for (int i = 0; i < DEPTH - 7; i++)
      void'(append(24'h005100, 1));
    void'(append(24'h005101, 1));
    void'(append(24'h005101, 1));
    void'(append(24'h005102, 1));
    for (int i = 0; i < 7; i++)
      void'(append(24'h005103, 1));
    void'(append(24'h005102, 1));
    wait_host_stalled(400);
    if (streamed_count(3, 1'b0) != 4)
      fail($sformatf("%0d appends of slot 3 streamed, 4 fit in the tracker", streamed_count(3, 1'b0)));
    ring_check(1, CH_STATUS, 32'h003F001F, full_status(0), "status of a full tracker over four zones");
    ring_check(0, TOP_CREDITS + 0, 32'h7F, 0, "credits of a full tracker over four zones");

    // finish the zones one by one; the head slot follows the oldest append left
    finish_zone(1);
    wait_slot_appends(1);
    ring_check(1, CH_STATUS, 32'h1C, 32'h04, "head slot while slot 0 waits");

    // a write error on the next chunk of slot 0 completes all of its appends
    error_id = 0;
    error_resp = 2;
    error_armed = 1'b1;
    finish_zone(0);
    wait_slot_appends(0);
    if (error_armed)
      fail("no chunk of slot 0 was written after its finish");
    ring_check(1, CH_STATUS, 32'h3C1C, 32'h0414, "head slot and write error after slot 0");

    // an append on channel 6 in between; slots 2 and 3 still complete in admission order
    void'(append(24'h005061, 1));
    wait_host_idle();
    finish_zone(2);
    wait_slot_appends(2);
    ring_check(1, CH_STATUS, 32'h1C, 32'h1C, "head slot after slot 2");
    finish_zone(3);
    drain_all();
    $display("bench: four zones filled and finished by cycle %0d", cycle);

    // every channel full at once: slot B of channel c takes one sector and is full at its
    // capacity of 1, slot A takes the other DEPTH - 1; the sequencer waits meanwhile
    foreach (sequencer_auto[c])
      sequencer_auto[c] = 1'b0;
    for (int c = 0; c < 8; c++) begin
      int slot_a = c % 4;
      int slot_b = (c + 1) % 4;
      open_zone(c, slot_b, 24'h005280 + c, 1);
      open_zone(c, slot_a, 24'h005200 + c, 100000);
      void'(append(24'h005280 + c, 1));
      for (int i = 0; i < DEPTH - 1; i++)
        void'(append(24'h005200 + c, 1));
    end

    wait_host_idle();
    $display("bench: all eight trackers filled by cycle %0d", cycle);
    wait_cycles(100);
    for (int c = 0; c < 8; c++) begin
      ring_check(c + 1, CH_STATUS, 32'h003F001F, full_status((c + 1) % 4), "status of a full tracker");
      ring_check(0, TOP_CREDITS + c, 32'h7F, 0, "credits of a full tracker");
    end

    // finish every slot A with the completions held back: on the odd channels a write error on
    // its padded chunk completes slot A's appends, on the even ones the sequencer's event does;
    // a few leave for the top's buffers and the rest wait behind them, while slot B's append
    // stays the oldest, since no event reports it yet
    sink_low_until = cycle + 1_000_000;
    for (int c = 0; c < 8; c++) begin
      epoch_of[c * 4 + (c + 1) % 4].hold = 1'b1;
      sequencer_auto[c] = 1'b1;
      if (c % 2 == 1)
        error_on_id[c * 4 + c % 4] = 1'b1;
    end
    for (int c = 0; c < 8; c++)
      finish_zone(c * 4 + c % 4);
    for (int c = 0; c < 8; c++) begin
      Epoch e = epoch_of[c * 4 + c % 4];
      if (c % 2 == 1)
        while (!e.write_error)
          @(posedge clk);
      else
        while (e.apps[$].t_sat < 0)
          @(posedge clk);
    end
    wait_cycles(100);
    for (int c = 0; c < 8; c++) begin
      int slot_b = (c + 1) % 4;
      ring_check(c + 1, CH_STATUS, 32'h1F, (slot_b << 3) | 32'h4, "head slot while a later slot completes");

      // Channels 4 to 7 repeat the slot roles and the write error choice of channels 0 to 3, so
      // their slots are not read again.
      if (c >= 4)
        continue;
      for (int s = 0; s < 4; s++)
        if (s == c % 4)
          ring_check(c + 1, CH_ZONE + s, 32'hF, c % 2 == 1 ? 32'hE : 32'hA, "finished slot with waiting completions");
        else if (s == slot_b)
          ring_check(c + 1, CH_ZONE + s, 32'hF, 32'hA, "finished slot with a waiting append");
        else
          ring_check(c + 1, CH_ZONE + s, 32'h8, 32'h0, "busy flag of a slot without appends");
    end
    $display("bench: head slots and busy flags checked by cycle %0d", cycle);

    // release the completions and program slot B's group
    sink_low_until = cycle;
    for (int c = 0; c < 8; c++) begin
      epoch_of[c * 4 + (c + 1) % 4].hold = 1'b0;
      seq_update(epoch_of[c * 4 + (c + 1) % 4]);
    end
    drain_all();
  endtask

  // A descriptor that waits for a credit when its zone is finished completes CLOSED. The zone's
  // admitted appends have all their data in, so the Zone Finish leaves at once and the entry is
  // IDLE a few cycles after the FINISH, while the waiting descriptor is still being looked up.
  task automatic test_finish_waiting();
    int channel = 2;
    int entry = channel * 4 + 1;
    Append filler [$];
    Append waiting;
    quiet_ports();
    sequencer_auto[channel] = 1'b0;
    wait_slot_idle(channel, 1);
    open_zone(channel, 1, 24'h005321, 100000);

    // fill the tracker, then offer one more descriptor
    for (int i = 0; i < DEPTH; i++)
      filler.push_back(append(24'h005321, 1));
    while (streamed_count(entry, 1'b1) < DEPTH)
      @(posedge clk);
    wait_cycles(60);
    ring_check(0, TOP_CREDITS + channel, 32'h7F, 0, "credits of channel 2 with its tracker full");
    waiting = append(24'h005321, 1);
    wait_cycles(urange(200, 600));
    if (waiting.t_first >= 0)
      fail("bench: the data of the descriptor that waits for a credit was taken");
    $display("bench: descriptor %04h waits for a credit (accepted at cycle %0d), finishing its zone at cycle %0d",
             waiting.tag, waiting.t_cmd, cycle);

    // finish the zone; the waiting descriptor completes CLOSED
    finish_zone(entry);
    while (!waiting.done)
      @(posedge clk);
    if (waiting.status_seen != 2)
      fail($sformatf("the descriptor that waited for a credit when its zone was finished completed with status %0d, expected 2 (CLOSED)",
                     waiting.status_seen));
    else
      $display("bench: the waiting descriptor completed CLOSED at cycle %0d", cycle);

    // the sequencer pads, and the admitted appends complete OK
    sequencer_auto[channel] = 1'b1;
    seq_update(epoch_of[entry]);
    wait_slot_appends(entry);
    foreach (filler[i])
      if (filler[i].status_seen != 0)
        fail($sformatf("tag %04h admitted before the finish completed with status %0d", filler[i].tag,
                       filler[i].status_seen));
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // dram
  // ---------------------------------------------------------------------

  task automatic test_dram();
    int pairs = 0;
    sink_percent = 95;
    aw_percent = 90;

    // wready low for 1,500 cycles in the middle of a command and of a burst
    open_zone_soon(0, 2, 24'h006000, 100000);
    open_zone_soon(3, 1, 24'h006031, 100000);
    open_zone_soon(6, 2, 24'h006062, 100000);
    for (int i = 0; i < 9; i++)
      void'(append(i % 3 == 0 ? 24'h006000 : i % 3 == 1 ? 24'h006031 : 24'h006062, urange(4, 10)));
    wait_cycles(300);
    while (!(w_count > 10 && w_count < 50 && data_busy && data_beat > 10))
      @(posedge clk);
    w_low_until = cycle + 1500;
    wait_cycles(1600);
    wait_host_idle();

    // wready every second cycle while channel 0 takes a beat every cycle
    w_alternate = 1'b1;
    open_zone_soon(0, 1, 24'h006001, 100000);
    for (int i = 0; i < 3; i++)
      void'(append(i % 2 == 0 ? 24'h006000 : 24'h006001, urange(6, 10)));
    wait_host_idle();
    wait_cycles(600);
    w_alternate = 1'b0;

    // Bursts paced by the host, which idles one cycle in 33, so a grant often comes a run
    // edge after the previous burst ends; wready drops one cycle in 67, which moves the
    // drop across every phase of the burst boundaries. The W beats of a burst must still
    // come without a gap.
    w_drop_period = 67;
    beat_gap_period = 33;
    for (int i = 0; i < 12; i++)
      void'(append(i % 2 == 0 ? 24'h006001 : 24'h006031, 5));
    wait_host_idle();
    wait_cycles(600);
    w_drop_period = 0;
    beat_gap_period = 0;
    $display("bench: paced bursts under one-cycle wready drops done by cycle %0d", cycle);

    // SLVERR on a burst of channel 0 slot 2, DECERR on channel 3 slot 1
    for (int i = 0; i < 8; i++)
      void'(append(i % 2 == 0 ? 24'h006000 : 24'h006031, urange(4, 8)));
    wait_cycles(400);
    error_id = 2;
    error_resp = 2;
    error_armed = 1'b1;
    while (error_armed)
      @(posedge clk);
    wait_host_idle();
    error_id = 13;
    error_resp = 3;
    error_armed = 1'b1;
    void'(append(24'h006031, 6));
    void'(append(24'h006000, 2));
    wait_host_idle();
    while (error_armed)
      @(posedge clk);
    wait_cycles(200);
    ring_check(1, CH_STATUS, 32'h3C00, 32'h1000, "write error flags of channel 0");
    ring_check(1, CH_ZONE + 2, 32'h4, 32'h4, "write error of slot 2");
    ring_check(4, CH_STATUS, 32'h3C00, 32'h0800, "write error flags of channel 3");
    finish_zone(2);
    finish_zone(13);
    while (epoch_of[2].apps.size() > 0 && !epoch_of[2].apps[$].done)
      @(posedge clk);
    while (epoch_of[13].apps.size() > 0 && !epoch_of[13].apps[$].done)
      @(posedge clk);
    wait_slot_idle(0, 2);
    wait_slot_idle(3, 1);
    open_zone(0, 2, 24'h006100, 100000);
    open_zone(3, 1, 24'h006131, 100000);
    ring_check(1, CH_ZONE + 2, 32'h4, 32'h0, "write error cleared by the open");
    ring_check(1, CH_STATUS, 32'h1000, 32'h0, "write error flag cleared by the open");

    // Flush all eight channels in changing orders, wready dropping at random. These zones open
    // before the traffic, so that every channel streams when awready is held low below and a
    // second address waits in the DRAM writer's queue.
    for (int c = 1; c < 8; c++)
      if (c != 3 && c != 6)
        open_zone(c, c % 4, 24'h006200 + c, 100000);
    w_percent = 70;
    aw_percent = 70;
    for (int i = 0; i < 22; i++) begin
      int c = urange(0, 7);
      void'(append(c == 0 ? 24'h006100 : c == 3 ? 24'h006131 : c == 6 ? 24'h006062 : 24'h006200 + c,
                   urange(2, 5)));
    end

    // awready low for 600 cycles fills the address queue while W beats run ahead
    wait_cycles(400);
    aw_low_until = cycle + 600;

    // completions held back for 2,000 cycles while the finishes complete every zone
    wait_host_idle();
    sink_low_until = cycle + 2000;
    drain_all();
    foreach (handover[i, j])
      if (handover[i][j] && i != j)
        pairs++;
    $display("bench: %0d of 56 hand-overs between two channels seen on the DRAM port", pairs);

    // Bursts of channel 7 run back to back while the host streams into it, and every change
    // of zone writes bank 0 in two cycles running, which leaves the flush reader of that bank
    // less lead each time. Zones 0 and 1 hold 25 sectors, so each closes at its capacity with
    // its padded word in bank 0, and zones 0 and 1 are opened again for a fifth and a sixth
    // zone. The bursts must stay whole and right through every change.
    sink_percent = 100;
    w_percent = 100;
    aw_percent = 100;
    open_zone(7, 0, 24'h006370, 25);
    open_zone(7, 1, 24'h006371, 25);
    open_zone(7, 2, 24'h006372, 100000);
    open_zone(7, 3, 24'h006373, 100000);
    w_low_until = cycle + 160;
    void'(append(24'h006371, 1));
    void'(append(24'h006370, 1));
    void'(append(24'h006370, 24));
    void'(append(24'h006371, 24));
    void'(append(24'h006372, 12));
    void'(append(24'h006373, 12));
    wait_map_idle(28);
    wait_slot_idle(7, 0);
    open_zone(7, 0, 24'h006380, 100000);
    $display("bench: channel 7 slot 0 opened again at cycle %0d with %0d appends still to stream",
             cycle, data_queue.size());
    if (data_queue.size() == 0)
      fail("bench: channel 7 slot 0 opened again only after the host had sent all its data");
    void'(append(24'h006380, 4));

    // Open zone 1 again as well. The sixth zone brings a fifth change of zone, which a reader
    // that loses a read at each change cannot survive.
    wait_map_idle(29);
    wait_slot_idle(7, 1);
    open_zone(7, 1, 24'h006381, 100000);
    $display("bench: channel 7 slot 1 opened again at cycle %0d with %0d appends still to stream",
             cycle, data_queue.size());
    void'(append(24'h006381, 4));
    drain_all();
    $display("bench: six zones of channel 7 flushed back to back by cycle %0d", cycle);
  endtask

  // The DRAM slave holds every write response of channel 5. A zone streams more chunks than the
  // limit allows, so the channel must stop at RESPONSE_LIMIT bursts awaiting responses and hold the
  // host back (the DRAM model fails on the first burst past the limit). A second zone then leaves
  // nothing in flight but its held responses: the channel must not read drained, and a BIST start
  // on the offline channel must be refused. Once released, every append completes OK.
  task automatic test_dram_response_limit();
    int channel = 5;
    int pending;
    bit error;
    logic [31:0] rdata;
    Append streamed [$];
    Append evented [$];
    quiet_ports();
    gap_check = 1'b0;
    aw_pending_max[channel] = 0;
    open_zone(channel, 1, 24'h006451, 100000);
    open_zone(channel, 2, 24'h006452, 100000);

    // stream 120 chunks at full rate with the responses held
    b_hold[channel] = 1'b1;
    for (int i = 0; i < 2; i++)
      streamed.push_back(append(24'h006451, 30));
    $display("bench: channel %0d streams with its write responses held from cycle %0d", channel, cycle);
    wait_host_stalled(400);
    if (!data_busy)
      fail("bench: the host sent all its data while every write response was held");
    $display("bench: host held back at cycle %0d with %0d bursts of channel %0d awaiting responses",
             cycle, aw_pending[channel], channel);
    ring_check(channel + 1, CH_STATUS, 32'h2, 32'h0, "drained while the responses of the streamed zone are held");

    // release the responses; the stream ends and the zone completes
    wait_cycles(600);
    b_hold[channel] = 1'b0;
    wait_host_idle();
    finish_zone(channel * 4 + 1);
    wait_map_idle(channel * 4 + 1);
    wait_slot_appends(channel * 4 + 1);
    foreach (streamed[i])
      if (streamed[i].status_seen != 0)
        fail($sformatf("tag %04h completed with status %0d after its held write responses returned",
                       streamed[i].tag, streamed[i].status_seen));
    $display("bench: %0d streamed appends complete, at most %0d bursts awaited responses", streamed.size(),
             aw_pending_max[channel]);

    // 41 chunks with the responses held, completed by events alone, then finished
    sequencer_auto[channel] = 1'b0;
    b_hold[channel] = 1'b1;
    for (int i = 0; i < 2; i++)
      evented.push_back(append(24'h006452, 10));
    wait_host_idle();
    wait_cycles(EVENT_SURE + 20);
    send_event(channel, 2, evented[1].need);
    wait_slot_appends(channel * 4 + 2);
    finish_zone(channel * 4 + 2);
    wait_map_idle(channel * 4 + 2);
    while (epoch_of[channel * 4 + 2].next_chunk * CHUNK_BYTES < epoch_of[channel * 4 + 2].end_all ||
           aw_addr_queue.size() > 0)
      @(posedge clk);
    wait_cycles(100);
    pending = aw_pending[channel];
    if (pending == 0)
      fail("bench: no write response of channel 5 is held");

    // nothing in flight but the held responses
    ring_read(channel + 1, CH_STATUS, rdata);
    if (rdata[1])
      fail($sformatf("channel %0d STATUS reads %08h, drained, with %0d write responses outstanding",
                     channel, rdata, pending));
    set_offline(8'(1 << channel));
    ring_access(channel + 1, CH_CONTROL, 1'b1, 32'h1, error, rdata);
    if (!error)
      fail($sformatf("a BIST start on offline channel %0d was accepted with %0d write responses outstanding",
                     channel, pending));
    ring_check(channel + 1, CH_STATUS, 32'h220, 32'h200, "BIST refused with write responses outstanding");
    $display("bench: channel %0d not drained and BIST refused with %0d write responses outstanding", channel, pending);

    // release them; the channel drains
    wait_cycles(500);
    b_hold[channel] = 1'b0;
    wait_drained(channel);
    if (aw_pending[channel] != 0)
      fail($sformatf("channel %0d reads drained with %0d write responses outstanding", channel, aw_pending[channel]));
    ring_write(channel + 1, CH_CONTROL, 32'h2);
    set_offline(8'h00);
    foreach (evented[i])
      if (evented[i].status_seen != 0)
        fail($sformatf("tag %04h completed with status %0d while its write responses were held",
                       evented[i].tag, evented[i].status_seen));
    sequencer_auto[channel] = 1'b1;
    gap_check = 1'b1;
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // errors
  // ---------------------------------------------------------------------

  task automatic test_errors();
    sink_percent = 90;
    open_zone(0, 0, 24'h007000, 20);
    open_zone(3, 2, 24'h007032, 100);

    // zero counts with the completions held back fill the top's own completion buffer
    sink_low_until = cycle + 400;
    for (int i = 0; i < 6; i++)
      void'(append(24'hDEAD10 + i, 0));
    wait_host_idle();

    // unknown zone, zero count and past capacity
    void'(append(24'hDEAD01, 2));
    void'(append(24'h007000, 0));
    void'(append(24'h007000, 21));
    void'(append(24'h007000, 5));
    void'(append(24'h007032, 0));
    void'(append(24'h007032, 3));
    wait_host_idle();

    // offline channel
    set_offline(8'h08);
    void'(append(24'h007032, 3));
    void'(append(24'h007000, 2));
    wait_host_idle();
    set_offline(8'h00);
    void'(append(24'h007032, 3));

    // tlast early and missing
    ring_check(0, TOP_STATUS, 32'h1, 32'h0, "tlast error before the test");
    void'(append(24'h007032, 2, 1'b0, TLAST_EARLY));
    wait_host_idle();
    wait_cycles(20);
    ring_check(0, TOP_STATUS, 32'h1, 32'h1, "tlast error after an early tlast");
    ring_write(0, TOP_STATUS, 32'h1);
    ring_check(0, TOP_STATUS, 32'h1, 32'h0, "tlast error after clearing");
    void'(append(24'h007000, 3, 1'b0, TLAST_MISSING));
    void'(append(24'h007000, 1));
    wait_host_idle();
    wait_cycles(20);
    ring_check(0, TOP_STATUS, 32'h1, 32'h1, "tlast error after a missing tlast");
    ring_write(0, TOP_STATUS, 32'h1);
    ring_check(0, TOP_STATUS, 32'h1, 32'h0, "tlast error after clearing");

    // finish against an append that waits for a credit
    open_zone(5, 1, 24'h007051, 1000);
    for (int i = 0; i < DEPTH + 3; i++)
      void'(append(24'h007051, 1));
    void'(append(24'h007000, 2));
    wait_host_stalled(400);
    ring_check(0, TOP_CREDITS + 5, 32'h7F, 0, "credits of channel 5");
    finish_zone(21);
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // write error after an event
  // ---------------------------------------------------------------------

  // An append that an event has satisfied completes OK when a write error of its zone arrives
  // before its completion leaves the partition. The append admitted after the event, which
  // still waits for its own, and the one admitted after the error get WRITE_ERROR.
  task automatic test_late_error();
    Append filler [$];
    Append satisfied;
    Append waiting;
    Append later;
    logic [31:0] rdata;
    int returned;
    quiet_ports();
    sequencer_auto[6] = 1'b0;
    open_zone(6, 1, 24'h00D061, 100000);
    open_zone(6, 0, 24'h00D060, 100000);

    // hold the completions at the port; slot 1's appends are older, so once its event completes
    // them they fill the top's buffer and the rest wait in the tracker ahead of slot 0's
    sink_low_until = cycle + 1_000_000;
    for (int i = 0; i < 8; i++)
      filler.push_back(append(24'h00D061, 1));
    satisfied = append(24'h00D060, 1);
    wait_host_idle();
    wait_cycles(100);
    send_event(6, 1, 2);
    wait_cycles(60);
    send_event(6, 0, 2);
    wait_cycles(60);

    // a credit returns as a completion enters the top's buffer, so the credits show that the
    // satisfied append's completion is still in the partition
    ring_read(0, TOP_CREDITS + 6, rdata);
    returned = int'(rdata[6:0]) - (DEPTH - 9);
    $display("bench: %0d completions of channel 6 entered the top's buffer before the write error", returned);
    if (returned > 8)
      fail("bench: the satisfied append's completion left the partition before the write error");
    if (satisfied.t_sat < 0)
      fail("bench: no event satisfied the first append of slot 0");

    // the next append completes the zone's third chunk, whose write fails
    error_id = 24;
    error_resp = 2;
    error_armed = 1'b1;
    waiting = append(24'h00D060, 1);
    while (error_armed)
      @(posedge clk);
    while (!epoch_of[24].write_error)
      @(posedge clk);
    wait_cycles(ERROR_SLACK + 20);
    later = append(24'h00D060, 2);
    wait_host_idle();
    wait_cycles(60);

    // an event for the waiting append after the error changes nothing
    send_event(6, 0, 2);
    wait_cycles(60);
    ring_check(7, CH_ZONE + 0, 32'h7, 32'h5, "slot 0 of channel 6 after its write error");

    // release the completions: OK for the satisfied append and slot 1, WRITE_ERROR for the rest
    sink_low_until = cycle;
    wait_slot_appends(24);
    wait_slot_appends(25);
    foreach (filler[i])
      if (filler[i].status_seen != 0)
        fail($sformatf("tag %04h of slot 1 completed with status %0d", filler[i].tag, filler[i].status_seen));
    if (satisfied.status_seen != 0)
      fail($sformatf("the append that its event satisfied before the write error completed with status %0d",
                     satisfied.status_seen));
    if (waiting.status_seen != 3)
      fail($sformatf("the append that waited for its event at the write error completed with status %0d",
                     waiting.status_seen));
    if (later.status_seen != 3)
      fail($sformatf("the append admitted after the write error completed with status %0d", later.status_seen));
    $display("bench: write error after an event: OK for the satisfied append, WRITE_ERROR for the waiting and later ones");

    sequencer_auto[6] = 1'b1;
    seq_update(epoch_of[25]);
    error_event_edges();
    drain_all();
  endtask

  // An error response taken at edge t and an event of the same slot taken at edge t + d, for d
  // from 0 to 3 on the four slots of channel 4: the event satisfies the append first for d of 1
  // or less, and finds it marked from d = 2 on.
  task automatic error_event_edges();
    Append victim [4];
    int held;
    longint at;
    sequencer_auto[4] = 1'b0;
    for (int s = 0; s < 4; s++)
      open_zone(4, s, 24'h00D140 + s, 100000);
    for (int s = 0; s < 4; s++) begin
      error_id = 16 + s;
      error_resp = 2;
      error_armed = 1'b1;
      victim[s] = append(24'h00D140 + s, 1);
      while (error_armed)
        @(posedge clk);

      // hold the error response until the event is scheduled beside it
      held = -1;
      foreach (b_id[k])
        if (held < 0 && b_id[k] == 16 + s && b_resp[k] == 2)
          held = k;
      if (held < 0)
        fail("bench: the error response of channel 4 is not queued");
      b_due[held] = cycle + 1_000_000;
      wait_host_idle();
      wait_cycles(60);
      while (!(b_id.size() > 0 && b_id[0] == 16 + s && b_resp[0] == 2))
        @(posedge clk);
      at = cycle + 10;
      b_due[0] = at;
      schedule_event(4, s, 2, at + s);
      while (!victim[s].done)
        @(posedge clk);
      if (epoch_of[16 + s].t_error != at + 1 || victim[s].t_sat != at + s + 1)
        fail($sformatf("bench: error response taken at %0d and event at %0d, planned %0d and %0d",
                       epoch_of[16 + s].t_error, victim[s].t_sat, at + 1, at + s + 1));
      if (victim[s].status_seen != (s <= 1 ? 0 : 3))
        fail($sformatf("an event taken %0d edges after a write error response completed its append with status %0d",
                       s, victim[s].status_seen));
      $display("bench: event taken %0d edges after the error response: status %0d", s, victim[s].status_seen);
    end
    sequencer_auto[4] = 1'b1;
  endtask

  // A write response of a slot's old zone that is still outstanding keeps the slot busy, so the
  // reopening order waits for it. Chunks 0 and 1 of channel 2 slot 3 fail; the response of chunk 0
  // returns and that of chunk 1, with every response behind it, is held. After FINISH and IDLE the
  // slot must read busy and refuse an open. Once the responses return it reads finished and not
  // busy, it is opened again, and the new zone's append must complete OK on its own event.
  task automatic test_reopen_late_error();
    int channel = 2;
    int slot = 3;
    int entry = channel * 4 + slot;
    Append old_append;
    Append fresh;
    logic [31:0] rdata;
    bit error;
    quiet_ports();
    open_zone(channel, slot, 24'h00D230, 100000);

    // fail chunks 0 and 1, and hold the responses from chunk 1 on
    error_on_id[entry] = 1'b1;
    old_append = append(24'h00D230, 5);
    while (error_on_id[entry])
      @(posedge clk);
    error_on_id[entry] = 1'b1;
    while (!epoch_of[entry].write_error)
      @(posedge clk);
    b_hold[channel] = 1'b1;
    while (error_on_id[entry])
      @(posedge clk);
    while (!old_append.done)
      @(posedge clk);
    if (old_append.status_seen != 3)
      fail($sformatf("the append whose chunk 0 failed completed with status %0d", old_append.status_seen));
    $display("bench: chunks 0 and 1 of channel %0d slot %0d failed, the response of chunk 1 held from cycle %0d",
             channel, slot, cycle);

    // finish the zone; the slot stays busy while its held response is outstanding
    finish_zone(entry);
    wait_map_idle(entry);
    wait_cycles(200);
    ring_read(channel + 1, CH_ZONE + slot, rdata);
    if (!rdata[3])
      fail($sformatf("slot %0d of channel %0d reads %01h, not busy, while a write response of its old zone is outstanding",
                     slot, channel, rdata[3:0]));
    ring_access(channel + 1, CH_ZONE + slot, 1'b1, 32'h1, error, rdata);
    if (!error)
      fail($sformatf("an open of slot %0d of channel %0d was accepted while a write response of its old zone was outstanding",
                     slot, channel));
    ring_check(channel + 1, CH_STATUS, 32'h100, 32'h100, "open refused flag after an open with a write response outstanding");
    ring_check(channel + 1, CH_ZONE + slot, 32'hF, 32'hE, "slot after an open refused with a write response outstanding");
    ring_write(channel + 1, CH_CONTROL, 32'h2);
    $display("bench: slot %0d of channel %0d busy and its open refused with a write response held, by cycle %0d",
             slot, channel, cycle);

    // return the held responses; the slot is finished and idle
    wait_cycles(500);
    b_hold[channel] = 1'b0;
    wait_slot_idle(channel, slot);
    ring_check(channel + 1, CH_ZONE + slot, 32'hF, 32'h6, "slot once the responses of its old zone returned");

    // open the slot again; the new zone's append waits for its own event and completes OK
    open_zone(channel, slot, 24'h00D231, 100000);
    epoch_of[entry].hold = 1'b1;
    fresh = append(24'h00D231, 2);
    wait_host_idle();
    wait_cycles(400);
    if (fresh.done)
      fail($sformatf("the append of the reopened slot completed with status %0d before any event", fresh.status_seen));
    ring_read(channel + 1, CH_ZONE + slot, rdata);
    if (rdata[2:0] != 3'b001)
      fail($sformatf("the reopened slot %0d of channel %0d reads %01h, marked with the write error of its old zone",
                     slot, channel, rdata[3:0]));
    epoch_of[entry].hold = 1'b0;
    drain_all();
    if (fresh.status_seen != 0)
      fail($sformatf("the append of the reopened slot completed with status %0d", fresh.status_seen));
    $display("bench: the reopened slot's append completed OK after its event, by cycle %0d", cycle);
  endtask

  // A write response still outstanding keeps its own slot busy and no other. Each slot of channel
  // 0 in turn takes a one-sector zone that closes at its capacity, and an event completes the
  // append while the responses of its three chunks are held. All four slots are read meanwhile,
  // and only the held one may read busy. The event is sent by hand, so that the tracker holds no
  // entry of the slot and the outstanding responses alone keep it busy. Once the last responses
  // return, the channel must read drained.
  task automatic test_busy_slots();
    int channel = 0;
    Append held;
    logic [31:0] rdata;
    quiet_ports();
    sequencer_auto[channel] = 1'b0;
    for (int s = 0; s < 4; s++)
      open_zone(channel, s, 24'h00D300 + s, 1);

    for (int s = 0; s < 4; s++) begin
      Epoch e = epoch_of[channel * 4 + s];

      // fill and close the zone with its responses held
      b_hold[channel] = 1'b1;
      held = append(24'h00D300 + s, 1);
      wait_map_idle(channel * 4 + s);
      wait_host_idle();
      send_event(channel, s, held.need);
      while (!held.done || e.next_chunk * CHUNK_BYTES < e.end_all || aw_addr_queue.size() > 0)
        @(posedge clk);
      if (held.status_seen != 0)
        fail($sformatf("the append of slot %0d of channel %0d completed with status %0d", s, channel,
                       held.status_seen));
      if (aw_pending[channel] == 0)
        fail($sformatf("bench: no write response of channel %0d slot %0d is held", channel, s));

      // read every slot while the responses are outstanding
      for (int t = 0; t < 4; t++) begin
        ring_read(channel + 1, CH_ZONE + t, rdata);
        if (t == s && !rdata[3])
          fail($sformatf("slot %0d of channel %0d reads %01h, not busy, while %0d write responses of its own are outstanding",
                         t, channel, rdata[3:0], aw_pending[channel]));
        if (t != s && rdata[3])
          fail($sformatf("slot %0d of channel %0d reads %01h, busy, while only slot %0d has write responses outstanding",
                         t, channel, rdata[3:0], s));
      end
      $display("bench: slot %0d of channel %0d alone busy with %0d write responses held, by cycle %0d",
               s, channel, aw_pending[channel], cycle);

      // return the responses; the next round reads this slot again
      b_hold[channel] = 1'b0;
      while (aw_pending[channel] > 0)
        @(posedge clk);
    end
    ring_check(channel + 1, CH_STATUS, 32'h003F0007, 32'h2, "status of channel 0 once every held write response returned");
    sequencer_auto[channel] = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // resets
  // ---------------------------------------------------------------------

  // drive the inputs at random before any reset; the DRAM port resets with rst_n, so it
  // sends no response before the first reset
  task automatic random_start(int count);
    repeat (count) begin
      @(posedge clk);
      host_cmd_valid <= $urandom;
      host_cmd_zone <= $urandom;
      host_cmd_tag <= $urandom;
      host_cmd_sectors <= $urandom;
      host_data_tvalid <= $urandom;
      host_data_tdata <= {8{$urandom}};
      host_data_tlast <= $urandom;
      cpl_ready <= $urandom;
      dram_awready <= $urandom;
      dram_wready <= $urandom;
      dram_bvalid <= 1'b0;
      dram_bresp <= $urandom;
      dram_bid <= $urandom;
      pgm_valid <= $urandom;
      pgm_channel <= $urandom;
      pgm_slot <= $urandom;
      pgm_unit <= $urandom;
    end
  endtask

  task automatic ring_random(int count);
    repeat (count) begin
      @(posedge ring_clk);
      ring_in_valid <= $urandom;
      ring_in_write <= $urandom;
      ring_in_node <= $urandom;
      ring_in_addr <= $urandom;
      ring_in_wdata <= $urandom;
    end
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  // a short stream on channel 0 and channel 2
  task automatic traffic(int run, int count);
    int slot = run % 4;
    open_zone(0, slot, 24'h008000 + run, 100000);
    open_zone(2, 3 - slot, 24'h008100 + run, 100000);
    for (int i = 0; i < count; i++)
      void'(append(i % 2 == 0 ? 24'h008000 + run : 24'h008100 + run, urange(2, 6)));
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    bit error;
    longint start;
    int round_trip;
    int top_trip;
    int responses;
    int reset_errors = 0;

    // random start: inputs at random with both resets high, then both at the minimum length
    fork
      random_start(300);
      ring_random(30);
    join
    probe_on_reset = 1'b1;
    both_reset();
    while (!armed)
      @(posedge clk);
    repeat (RING_SETTLE_CYCLES) @(posedge ring_clk);
    check_idle_state("both resets from a random start", 1'b1);
    wait_completions();

    // rst_n alone, with an event and a read of channel 0 in the first cycles after it; the ring
    // answers from the first cycle. The reset cases below meet rst_n alone in mid-traffic.
    core_reset();
    @(posedge clk);
    send_event(0, 1, 15'h7FFF);
    ring_access(1, CH_ID, 1'b0, 32'b0, error, rdata);
    if (!error && rdata != (32'h5A430000 | DEPTH))
      fail("channel ID in the first ring cycle after rst_n");
    wait_completions();

    // a stale event for a slot with no entry, then appends that it must not complete
    open_zone(0, 0, 24'h008200, 100000);
    send_event(0, 0, 15'h7FFF);
    wait_cycles(20);
    epoch_of[0].hold = 1'b1;
    void'(append(24'h008200, 2));
    wait_host_idle();
    wait_cycles(400);
    if (by_tag.size() == 0)
      fail("an append completed with no event after rst_n");
    epoch_of[0].hold = 1'b0;
    seq_update(epoch_of[0]);
    drain_all();

    // round trip to the farthest node and to the top
    start = ring_cycle;
    ring_access(8, CH_ID, 1'b0, 32'b0, error, rdata);
    round_trip = int'(ring_cycle - start);
    start = ring_cycle;
    ring_access(0, TOP_ID, 1'b0, 32'b0, error, rdata);
    top_trip = int'(ring_cycle - start);
    $display("bench: ring round trip to node 8 takes %0d ring cycles, to node 0 %0d", round_trip, top_trip);

    // rst_n alone in each ring cycle of a transfer to channel 0, latest first; the register
    // alternates between ID and BIST_RESULT, so a reply that repeats the last one shows. A
    // second response after the short spacing falls into the next transfer's count.
    // rst_n falls in ring cycle k + 1 after the request goes out, at a clk cycle of that ring
    // cycle that steps with k, so that the kept values meet every clk phase of the ring period.
    // Channel 0 sends the response at ring edge 12 with its node idle again, and channels 1 to 7
    // and the top's ring path pass it on up to ring_out on ring_clk registers that rst_n does
    // not reset, so every later k meets the same state and only 11 and 25 are run.
    for (int k = round_trip + 1; k >= 0; k--) begin
      int addr = k % 2 == 0 ? CH_ID : CH_BIST_RESULT;
      logic [31:0] value = k % 2 == 0 ? 32'h5A430000 | DEPTH : 32'h0;
      if (k > 11 && k != 25)
        continue;
      responses = ring_responses;
      ring_issue(1, addr, 1'b0, 32'b0);
      repeat (k) @(posedge ring_clk);
      repeat ((7 * k) % 10) @(posedge clk);
      core_reset();
      for (int waited = 0; waited < RING_TIMEOUT / 2 && !ring_got; waited++)
        @(posedge ring_clk);
      if (!ring_got)
        fail($sformatf("no ring response to a request met by rst_n %0d ring cycles after it", k));
      if (!ring_error && ring_data != value)
        fail($sformatf("register %02h of channel 0 reads %08h after rst_n in a ring transfer", addr, ring_data));
      if (ring_error)
        reset_errors++;
      repeat (k == 0 ? 32 : 8) @(posedge ring_clk);
      if (ring_responses != responses + 1)
        fail("a ring request met by rst_n had more than one response");
    end
    if (reset_errors == 0)
      fail("no ring request met rst_n in the channel");
    wait_completions();

    // rst_n alone in each ring cycle of a map write at the top, which answers exactly once; the
    // clk cycle of rst_n inside the ring cycle steps as above
    reset_errors = 0;
    for (int k = top_trip + 1; k >= 0; k--) begin
      responses = ring_responses;
      ring_issue(0, TOP_MAP_CAPACITY, 1'b1, 32'h155);
      repeat (k) @(posedge ring_clk);
      repeat ((7 * k) % 10) @(posedge clk);
      core_reset();
      for (int waited = 0; waited < RING_TIMEOUT / 2 && !ring_got; waited++)
        @(posedge ring_clk);
      if (!ring_got)
        fail($sformatf("no ring response to a map write met by rst_n %0d ring cycles after it", k));
      if (ring_error)
        reset_errors++;
      repeat (k == 0 ? 32 : 8) @(posedge ring_clk);
      if (ring_responses != responses + 1)
        fail("a map write met by rst_n had more than one response");
    end
    if (reset_errors == 0)
      fail("no map write met rst_n at the top");
    wait_completions();

    // a request to the top sent while rst_n is low is answered with an error
    for (int k = 2; k <= 5; k++) begin
      responses = ring_responses;
      fork
        core_reset();
        begin
          repeat (k) @(posedge ring_clk);
          ring_issue(0, TOP_ID, 1'b0, 32'b0);
        end
      join
      for (int waited = 0; waited < RING_TIMEOUT / 2 && !ring_got; waited++)
        @(posedge ring_clk);
      if (!ring_got || !ring_error)
        fail($sformatf("a request to the top %0d ring cycles into rst_n got no error response", k));
      repeat (8) @(posedge ring_clk);
      if (ring_responses != responses + 1)
        fail("a request to the top in rst_n had more than one response");
    end
    wait_completions();

    // ring_rst_n alone in mid-ring-transfer while traffic flows
    traffic(2, 6);
    wait_cycles(300);
    ring_issue(8, CH_STATUS, 1'b0, 32'b0);
    repeat (4) @(posedge ring_clk);
    ring_reset(RESET_NS, RING_SETTLE_CYCLES);
    ring_check(8, CH_ID, 32'hFFFFFFFF, 32'h5A430000 | DEPTH, "channel ID after ring_rst_n");

    // a request sent while ring_rst_n is asserted is ignored
    fork
      ring_reset(RESET_NS, RING_SETTLE_CYCLES);
      begin
        repeat (5) @(posedge ring_clk);
        ring_issue(0, TOP_ID, 1'b0, 32'b0);
      end
    join
    repeat (60) @(posedge ring_clk);
    if (ring_got)
      fail("a request sent in ring reset was answered");
    ring_busy = 1'b0;
    drain_all();

    // traffic is correct afterwards; both resets in mid-traffic are a reset case below
    traffic(4, 4);
    drain_all();

    // ring_rst_n alone in each ring cycle of a write to DRAM_BASE
    for (int k = 0; k <= top_trip + 1; k++) begin
      logic [10:0] old_base = dram_base;
      logic [10:0] new_base = 11'(k * 37 + 5);
      responses = ring_responses;
      ring_issue(0, TOP_DRAM_BASE, 1'b1, {21'b0, new_base});
      repeat (k) @(posedge ring_clk);
      ring_reset(RESET_NS, RING_SETTLE_CYCLES);
      repeat (k == top_trip + 1 ? 32 : 8) @(posedge ring_clk);
      if (ring_responses > responses + 1)
        fail("a ring request met by ring_rst_n had more than one response");
      ring_read(0, TOP_DRAM_BASE, rdata);
      if (rdata[10:0] != new_base)
        fail($sformatf("DRAM_BASE is %03h after a write of %03h, sent before ring_rst_n fell, over %03h",
                       rdata[10:0], new_base, old_base));
      dram_base = rdata[10:0];
    end

    // a request in the first ring cycle after the settle time of ring_rst_n alone, and of both resets
    ring_reset(RESET_NS, RING_SETTLE_CYCLES);
    ring_check(0, TOP_ID, 32'hFFFFFFFF, 32'h5A450000 | DEPTH, "top ID in the first cycle after ring_rst_n settles");
    both_reset(RESET_NS, RING_SETTLE_CYCLES);
    ring_check(0, TOP_ID, 32'hFFFFFFFF, 32'h5A450000 | DEPTH, "top ID in the first cycle after both resets settle");
    wait_completions();
  endtask

  // ---------------------------------------------------------------------
  // reset cases
  // ---------------------------------------------------------------------

  // the state that a reset meets: open zones, and idle map entries whose fields were written
  int state_entry [$];
  int state_zone [$];
  int kept_entry [$];
  logic [23:0] kept_zone [$];
  logic [17:0] kept_capacity [$];
  int spare_channel = 0;

  // put the port models back to steady behaviour
  task automatic quiet_ports();
    sink_percent = 100;
    sink_low_until = 0;
    w_percent = 100;
    aw_percent = 100;
    w_alternate = 1'b0;
    w_drop_period = 0;
    w_low_until = 0;
    aw_low_until = 0;
    b_delay_max = 6;
    beat_gap_percent = 0;
    beat_gap_period = 0;
    data_gap_max = 0;
    host_hold = 1'b0;
    sequencer_delay_min = 16;
    sequencer_delay_max = 48;
    foreach (sequencer_auto[c])
      sequencer_auto[c] = 1'b1;
  endtask

  // open zones on three random channels, write three idle map entries of a fourth channel and
  // take it offline, pick a random DRAM_BASE and random port behaviour, then start a stream
  task automatic random_state(int salt, int count);
    int order [8];
    for (int c = 0; c < 8; c++)
      order[c] = c;
    for (int c = 7; c > 0; c--) begin
      int pick = urange(0, c);
      int keep = order[c];
      order[c] = order[pick];
      order[pick] = keep;
    end
    state_entry.delete();
    state_zone.delete();
    kept_entry.delete();
    kept_zone.delete();
    kept_capacity.delete();
    quiet_ports();
    set_base(11'($urandom));
    for (int i = 0; i < 3; i++) begin
      int entry = order[i] * 4 + urange(0, 3);
      int zone = 24'h00C000 + salt * 16 + i;
      open_zone(order[i], entry % 4, zone, urange(2000, 200000));
      state_entry.push_back(entry);
      state_zone.push_back(zone);
    end
    spare_channel = order[3];
    for (int s = 0; s < 3; s++) begin
      logic [23:0] zone = 24'($urandom);
      logic [17:0] capacity = 18'($urandom);
      ring_write(0, TOP_MAP_SELECT, spare_channel * 4 + s);
      ring_write(0, TOP_MAP_ZONE, {8'($urandom), zone});
      ring_write(0, TOP_MAP_CAPACITY, {14'($urandom), capacity});
      kept_entry.push_back(spare_channel * 4 + s);
      kept_zone.push_back(zone);
      kept_capacity.push_back(capacity);
    end
    set_offline(8'(1 << spare_channel));
    sink_percent = urange(60, 100);
    w_percent = urange(70, 100);
    aw_percent = urange(70, 100);
    b_delay_max = urange(1, 20);
    sequencer_delay_min = urange(4, 16);
    sequencer_delay_max = sequencer_delay_min + urange(0, 40);
    for (int i = 0; i < count; i++)
      void'(append(state_zone[urange(0, 2)], urange(2, 12)));
    $display("bench: random state %0d: zones in map entries %0d, %0d and %0d, channel %0d offline, DRAM_BASE %03h",
             salt, state_entry[0], state_entry[1], state_entry[2], spare_channel, dram_base);
  endtask

  // wait for a burst half sent while the host still streams
  task automatic wait_mid_traffic();
    while (!(w_count > 10 && w_count < 50 && data_busy) && (data_busy || data_queue.size() > 0))
      @(posedge clk);
    if (!data_busy)
      fail("bench: the stream ended before a burst was half sent");
  endtask

  // send a request after the next ring edge, so that it is sent at the edge after that one; after
  // a reset task with RING_SETTLE_CYCLES that is R4, and the delay keeps the driver from taking
  // it at the current edge
  task automatic ring_next_edge(int node, int addr, bit write, logic [31:0] wdata, bit wait_response);
    #1;
    ring_issue(node, addr, write, wdata, wait_response);
  endtask

  task automatic wait_ring_response(string what);
    for (int waited = 0; waited < RING_TIMEOUT / 2 && !ring_got; waited++)
      @(posedge ring_clk);
    if (!ring_got)
      fail($sformatf("no ring response to %s", what));
  endtask

  // idle map entries keep the fields that the last completed writes put there
  task automatic check_kept_entries(string after);
    foreach (kept_entry[i]) begin
      ring_write(0, TOP_MAP_SELECT, kept_entry[i]);
      ring_check(0, TOP_MAP_ZONE, 32'hFFFFFFFF, kept_zone[i], {"zone field of an idle map entry after ", after});
      ring_check(0, TOP_MAP_CAPACITY, 32'hFFFFFFFF, kept_capacity[i],
                 {"capacity field of an idle map entry after ", after});
    end
  endtask

  // ring_rst_n alone leaves every clk register as it was
  task automatic check_state_kept(string after);
    ring_check(0, TOP_OFFLINE, 32'hFFFFFFFF, 32'(1 << spare_channel), {"OFFLINE after ", after});
    ring_check(0, TOP_DRAM_BASE, 32'hFFFFFFFF, 32'(dram_base), {"DRAM_BASE after ", after});
    foreach (state_entry[i]) begin
      ring_write(0, TOP_MAP_SELECT, state_entry[i]);
      ring_check(0, TOP_MAP_STATE, 32'hFFFFFFFF, MAP_OPEN, {"state of an open map entry after ", after});
      ring_check(0, TOP_MAP_ZONE, 32'hFFFFFFFF, state_zone[i], {"zone of an open map entry after ", after});
      ring_check(state_entry[i] / 4 + 1, CH_ZONE + state_entry[i] % 4, 32'h7, 32'h1, {"open slot after ", after});
    end
    check_kept_entries(after);
  endtask

  // rst_n returns every clk register to idle, the map's zone and capacity fields aside
  task automatic check_state_cleared(string after, logic [10:0] base, bit pointers = 1'b0);
    ring_read_settled(0, TOP_ID);
    ring_read_settled(8, CH_ID);
    ring_check(0, TOP_STATUS, 32'hFFFFFFFF, 32'h0, {"top STATUS after ", after});
    ring_check(0, TOP_OFFLINE, 32'hFFFFFFFF, 32'h0, {"OFFLINE after ", after});
    ring_check(0, TOP_DRAM_BASE, 32'hFFFFFFFF, 32'(base), {"DRAM_BASE after ", after});
    foreach (state_entry[i]) begin
      int channel = state_entry[i] / 4;
      int slot = state_entry[i] % 4;
      ring_write(0, TOP_MAP_SELECT, state_entry[i]);
      ring_check(0, TOP_MAP_STATE, 32'hFFFFFFFF, MAP_IDLE, {"state of a map entry that was open, after ", after});
      ring_check(0, TOP_MAP_ZONE, 32'hFFFFFFFF, state_zone[i], {"zone field of a map entry that was open, after ", after});
      ring_check(0, TOP_CREDITS + channel, 32'hFFFFFFFF, DEPTH, {"credits after ", after});
      ring_check(channel + 1, CH_STATUS, 32'hFFFFFFFF, 32'h2, {"channel STATUS after ", after});
      ring_check(channel + 1, CH_ZONE + slot, 32'hFFFFFFFF, 32'h0, {"slot that was open, after ", after});
      if (pointers)
        ring_check(channel + 1, CH_ZONE_WP + slot, 32'hFFFFFFFF, 32'h0, {"write pointer after ", after});
    end
    ring_check(0, TOP_CREDITS + spare_channel, 32'hFFFFFFFF, DEPTH, {"credits of the offline channel after ", after});
    check_kept_entries(after);
    offline_mask = '0;
  endtask

  task automatic test_reset_cases();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [10:0] base;
    logic [23:0] old_zone;
    logic [23:0] new_zone;
    bit error;
    longint start;
    int node;
    int trip;
    int top_trip;
    int responses;
    int answered = 0;
    int answered_both = 0;
    int kept = 0;

    probe_on_reset = 1'b1;

    // ring_rst_n alone at its minimum length, from a random state in mid-traffic, with a request
    // in flight to a random node; the request sent at R4 is answered, and no clk register changes
    random_state(1, 12);
    wait_mid_traffic();
    node = urange(0, 8);
    fork
      ring_issue(node, node == 0 ? TOP_ID : CH_ID, 1'b0, 32'b0);
      begin
        repeat (urange(0, 3)) @(posedge ring_clk);
        ring_reset(RESET_NS, RING_SETTLE_CYCLES);
      end
    join
    ring_next_edge(0, TOP_DRAM_BASE, 1'b0, 32'b0, 1'b1);
    if (ring_error || ring_data != 32'(dram_base))
      fail($sformatf("DRAM_BASE read at R4 after ring_rst_n: error %0d, data %08h, expected %03h",
                     ring_error, ring_data, dram_base));
    check_state_kept("ring_rst_n alone in mid-traffic");
    $display("bench: ring_rst_n alone with a request to node %0d in flight done by cycle %0d", node, cycle);

    // rst_n alone at its minimum length in the same stream, at a random cycle of a read of the
    // farthest node, which gets exactly one response; the descriptor and data offered through
    // the reset are taken when the readies rise, and no lost append completes
    for (int i = 0; i < 6; i++)
      void'(append(state_zone[urange(0, 2)], urange(2, 12)));
    wait_mid_traffic();
    responses = ring_responses;
    fork
      ring_issue(8, CH_ID, 1'b0, 32'b0);
      begin
        repeat (urange(0, 30)) @(posedge ring_clk);
        core_reset();
      end
    join
    wait_ring_response("a read of node 8 met by rst_n");
    if (!ring_error && ring_data != (32'h5A430000 | DEPTH))
      fail($sformatf("channel 7 ID reads %08h after rst_n met its read", ring_data));
    repeat (8) @(posedge ring_clk);
    if (ring_responses != responses + 1)
      fail("a read of node 8 met by rst_n had more than one response");
    while (!armed || in_reset)
      @(posedge clk);
    check_state_cleared("rst_n alone in mid-traffic", 11'h0, 1'b1);
    wait_completions();
    if (probe.status_seen != 1)
      fail("the descriptor offered through rst_n did not complete with INVALID");
    $display("bench: rst_n alone in mid-traffic done by cycle %0d", cycle);

    // rst_n alone held longer: a request to channel 0 and then one to channel 7, both sent while
    // it is low, reach their nodes in reset and are answered with an error
    fork
      core_reset(600.0);
      begin
        repeat (2) @(posedge ring_clk);
        ring_issue(1, CH_ID, 1'b0, 32'b0, 1'b1);
        if (!ring_error)
          fail("a read of channel 0 sent while rst_n is low was answered without an error");
        ring_issue(8, CH_ZONE_WP, 1'b0, 32'b0, 1'b1);
        if (!ring_error)
          fail("a read of channel 7 sent while rst_n is low was answered without an error");
      end
    join

    // rst_n alone at its minimum length with a DRAM_BASE write in the first ring cycle after it
    // rises: refused and without effect, or taken
    while (!armed || in_reset)
      @(posedge clk);
    wait_cycles(200);
    base = 11'($urandom) | 11'h1;
    core_reset();
    ring_issue(0, TOP_DRAM_BASE, 1'b1, {21'b0, base}, 1'b1);
    if (ring_error) begin
      base = 11'h0;
      $display("bench: a DRAM_BASE write in the first ring cycle after rst_n was refused");
    end else
      $display("bench: a DRAM_BASE write in the first ring cycle after rst_n was taken");
    dram_base = base;
    ring_check(0, TOP_DRAM_BASE, 32'hFFFFFFFF, 32'(base), "DRAM_BASE after a write in the first ring cycle after rst_n");
    wait_completions();

    // both resets at their minimum length from a random state in mid-traffic, with a write to an
    // idle map entry's zone in flight; the entry holds the old zone or the new one
    random_state(2, 12);
    ring_write(0, TOP_MAP_SELECT, kept_entry[0]);
    wait_mid_traffic();
    old_zone = kept_zone[0];
    new_zone = old_zone ^ 24'h5A5A5A;
    fork
      ring_issue(0, TOP_MAP_ZONE, 1'b1, {8'b0, new_zone});
      begin
        repeat (urange(0, 12)) @(posedge ring_clk);
        both_reset(RESET_NS, RING_SETTLE_CYCLES);
      end
    join
    ring_next_edge(0, TOP_ID, 1'b0, 32'b0, 1'b1);
    if (ring_error || ring_data != (32'h5A450000 | DEPTH))
      fail($sformatf("top ID read at R4 after both resets: error %0d, data %08h", ring_error, ring_data));
    while (!armed || in_reset)
      @(posedge clk);
    ring_write(0, TOP_MAP_SELECT, kept_entry[0]);
    ring_read(0, TOP_MAP_ZONE, rdata);
    if (rdata != {8'b0, old_zone} && rdata != {8'b0, new_zone})
      fail($sformatf("map entry %0d holds zone %06h after both resets cut a write of %06h over %06h",
                     kept_entry[0], rdata, new_zone, old_zone));
    kept_zone[0] = rdata[23:0];
    check_state_cleared("both resets in mid-traffic", 11'h0);
    wait_completions();
    $display("bench: both resets in mid-traffic done by cycle %0d", cycle);

    // ring_rst_n alone, then both resets, in each ring cycle of a read of channel 0. The second read
    // goes out at R4 after ring_rst_n and is cut by both resets, and a third one, sent at R4 after
    // both, must get its own register. A cut read that is answered anyway must get its own
    // register too.
    quiet_ports();
    open_zone(0, 3, 24'h00C100, 100000);
    void'(append(24'h00C100, 3));
    void'(append(24'h00C100, 5));
    wait_host_idle();
    wait_cycles(100);
    start = ring_cycle;
    ring_access(1, CH_ID, 1'b0, 32'b0, error, rdata);
    trip = int'(ring_cycle - start);
    start = ring_cycle;
    ring_access(0, TOP_ID, 1'b0, 32'b0, error, rdata);
    top_trip = int'(ring_cycle - start);
    // ring_rst_n falls k + 1.2 ring cycles after the read goes out and clears the transport a
    // few edges later. For k from 11 to 21 that happens while channels 1 to 7 forward the
    // response (edges 13 to 26), where every node holds it in the same two registers and the
    // reset drops it wherever it is, so those k are left out; the kept ones still give both
    // resets every clk phase of the ring period.
    for (int k = 0; k <= trip + 1; k++) begin
      logic [31:0] id_value = 32'h5A430000 | DEPTH;
      logic [31:0] pointer = k == 0 ? 32'd8 : 32'd0;
      if (k >= 11 && k <= 21)
        continue;
      kept++;
      responses = ring_responses;
      fork
        ring_issue(1, CH_ZONE_WP + 3, 1'b0, 32'b0);
        begin
          repeat (k) @(posedge ring_clk);
          ring_reset(RESET_NS, RING_SETTLE_CYCLES);
        end
      join
      if (ring_responses > responses) begin
        answered++;
        if (!ring_error && ring_data != pointer)
          fail($sformatf("channel 0 write pointer reads %08h when ring_rst_n falls %0d ring cycles into its read",
                         ring_data, k));
      end
      responses = ring_responses;
      #1;
      fork
        ring_issue(1, CH_ID, 1'b0, 32'b0);
        begin
          repeat (k) @(posedge ring_clk);
          repeat ((7 * k) % 10) @(posedge clk);
          both_reset(RESET_NS, RING_SETTLE_CYCLES);
        end
      join
      if (ring_responses > responses) begin
        answered_both++;
        if (!ring_error && ring_data != id_value)
          fail($sformatf("channel 0 ID reads %08h when both resets fall %0d ring cycles into its read", ring_data, k));
      end
      ring_next_edge(1, k % 2 == 0 ? CH_STATUS : CH_ZONE_WP + 3, 1'b0, 32'b0, 1'b1);
      if (ring_error || ring_data != (k % 2 == 0 ? 32'h2 : 32'h0))
        fail($sformatf("channel 0 register read at R4 after both resets: error %0d, data %08h",
                       ring_error, ring_data));
    end
    if (answered == kept || answered_both == kept)
      fail("the resets cut none of the reads of channel 0");
    wait_completions();
    $display("bench: ring_rst_n and both resets in %0d ring cycles of a channel read by cycle %0d; %0d and %0d cut reads were answered",
             kept, cycle, answered, answered_both);

    // both resets in each ring cycle of a map write, at a clk phase that steps through the ring
    // period; the entry holds its old zone or the new one, keeps its capacity and stays idle
    answered = 0;
    for (int k = 0; k <= top_trip + 1; k++) begin
      old_zone = kept_zone[1];
      new_zone = 24'($urandom);
      ring_write(0, TOP_MAP_SELECT, kept_entry[1]);
      responses = ring_responses;
      fork
        ring_issue(0, TOP_MAP_ZONE, 1'b1, {8'b0, new_zone});
        begin
          repeat (k) @(posedge ring_clk);
          repeat ((3 * k) % 10) @(posedge clk);
          both_reset(RESET_NS, RING_SETTLE_CYCLES);
        end
      join
      if (ring_responses > responses)
        answered++;
      ring_next_edge(0, TOP_MAP_SELECT, 1'b1, kept_entry[1], 1'b1);
      if (ring_error)
        fail($sformatf("a MAP_SELECT write at R4 after both resets met a map write %0d ring cycles in was refused", k));
      ring_read(0, TOP_MAP_ZONE, rdata);
      if (rdata != {8'b0, old_zone} && rdata != {8'b0, new_zone})
        fail($sformatf("map entry %0d holds zone %06h after both resets %0d ring cycles into a write of %06h over %06h",
                       kept_entry[1], rdata, k, new_zone, old_zone));
      kept_zone[1] = rdata[23:0];
      ring_check(0, TOP_MAP_CAPACITY, 32'hFFFFFFFF, kept_capacity[1], "capacity field after both resets cut a zone write");
    end
    ring_check(0, TOP_MAP_STATE, 32'hFFFFFFFF, MAP_IDLE, "state of an idle entry after both resets cut its zone writes");
    if (answered == top_trip + 2)
      fail("both resets cut none of the map writes");
    wait_completions();
    $display("bench: both resets in each of %0d ring cycles of a map write by cycle %0d", top_trip + 2, cycle);

    // traffic is correct afterwards
    quiet_ports();
    traffic(5, 6);
    drain_all();
  endtask

  // A channel write sent while rst_n is low is either performed and answered without an error, or
  // answered with ring_out_error and not performed. rst_n rises at a sweep of times while a ZONE_s
  // write travels into the node of channel 0, 3 or 7, and the slot is read back after each. The
  // window moves two ring cycles per channel along the ring. Every outcome is counted, and the run
  // fails at the end if any write broke the rule.
  localparam int SWEEP_FIRST_NS = 30;
  localparam int SWEEP_LAST_NS = 66;
  localparam int SWEEP_STEP_NS = 4;

  task automatic test_reset_write_sweep();
    int channels [3] = '{0, 3, 7};
    int writes = 0;
    int refused = 0;
    int performed_refused = 0;
    int lost_answered = 0;
    quiet_ports();
    probe_on_reset = 1'b0;
    foreach (channels[i]) begin
      int c = channels[i];
      int channel_refused = 0;
      int channel_taken = 0;
      for (int rise = SWEEP_FIRST_NS; rise <= SWEEP_LAST_NS; rise += SWEEP_STEP_NS) begin
        int slot = (rise / SWEEP_STEP_NS) % 4;
        int rise_ns = rise + 20 * c;
        bit error;
        bit open;

        // rst_n low, a ZONE_s write driven 60 ns later, rst_n raised rise_ns after it
        @(posedge ring_clk);
        #0.3;
        rst_n = 1'b0;
        repeat (6) @(posedge ring_clk);
        #0.1;
        ring_drive(c + 1, CH_ZONE + slot, 1'b1, 32'h1);
        fork
          begin
            @(posedge ring_clk);
            #0.1;
            ring_in_valid <= 1'b0;
          end
          begin
            #(rise_ns);
            rst_n = 1'b1;
          end
        join
        wait_ring_response($sformatf("a ZONE_s write of channel %0d with rst_n rising %0d ns after it", c, rise_ns));
        error = ring_error;

        // read the slot back
        while (!armed || in_reset)
          @(posedge clk);
        do_read_settled(c + 1, CH_ZONE + slot);
        open = ring_data[0];
        writes++;
        if (error) begin
          refused++;
          channel_refused++;
        end else
          channel_taken++;
        if (error && open) begin
          performed_refused++;
          $display("bench: channel %0d ZONE_%0d write with rst_n rising %0d ns after it: answered with ring_out_error but performed",
                   c, slot, rise_ns);
        end
        if (!error && !open) begin
          lost_answered++;
          $display("bench: channel %0d ZONE_%0d write with rst_n rising %0d ns after it: answered without an error but not performed",
                   c, slot, rise_ns);
        end
      end
      $display("bench: channel %0d writes during rst_n: %0d refused, %0d answered without an error, by cycle %0d",
               c, channel_refused, channel_taken, cycle);
      // the latest rises leave the node in reset when the write arrives, so some must be refused
      if (channel_refused == 0)
        fail($sformatf("bench: no write of the rst_n sweep of channel %0d was refused", c));
    end
    if (performed_refused > 0 || lost_answered > 0)
      fail($sformatf("of %0d channel register writes sent during rst_n, %0d were performed but answered with ring_out_error and %0d answered without an error but not performed",
                     writes, performed_refused, lost_answered));
    else
      $display("bench: %0d channel register writes sent during rst_n, %0d refused, each performed only without an error", writes,
             refused);
  endtask

  // ---------------------------------------------------------------------
  // ring
  // ---------------------------------------------------------------------

  task automatic test_ring();
    logic [31:0] rdata;

    // top registers
    ring_check(0, TOP_ID, 32'hFFFFFFFF, 32'h5A450000 | DEPTH, "top ID");
    ring_check(0, TOP_STATUS, 32'hFFFFFFFF, 32'h0, "top STATUS");
    ring_write(0, TOP_OFFLINE, 32'hFFFFFFFF);
    ring_check(0, TOP_OFFLINE, 32'hFFFFFFFF, 32'hFF, "OFFLINE all ones");
    ring_write(0, TOP_OFFLINE, 32'h0);
    ring_check(0, TOP_OFFLINE, 32'hFFFFFFFF, 32'h0, "OFFLINE cleared");
    ring_write(0, TOP_DRAM_BASE, 32'hFFFFFFFF);
    ring_check(0, TOP_DRAM_BASE, 32'hFFFFFFFF, 32'h7FF, "DRAM_BASE all ones");
    set_base(11'h155);

    // give entry 3 a zone first, since map zones have no reset value
    ring_write(0, TOP_MAP_SELECT, 32'h3);
    ring_write(0, TOP_MAP_ZONE, 32'h3C5A96);
    ring_write(0, TOP_MAP_SELECT, 32'hFFFFFFFF);
    ring_check(0, TOP_MAP_SELECT, 32'hFFFFFFFF, 32'h1F, "MAP_SELECT all ones");
    ring_write(0, TOP_MAP_ZONE, 32'hFFFFFFFF);
    ring_check(0, TOP_MAP_ZONE, 32'hFFFFFFFF, 32'hFFFFFF, "MAP_ZONE all ones");
    ring_write(0, TOP_MAP_CAPACITY, 32'hFFFFFFFF);
    ring_check(0, TOP_MAP_CAPACITY, 32'hFFFFFFFF, 32'h3FFFF, "MAP_CAPACITY all ones");
    ring_check(0, TOP_MAP_STATE, 32'hFFFFFFFF, MAP_IDLE, "MAP_STATE of an idle entry");
    ring_write(0, TOP_MAP_ZONE, 32'h0);
    ring_write(0, TOP_MAP_CAPACITY, 32'h0);
    ring_write(0, TOP_MAP_SELECT, 32'h3);
    ring_check(0, TOP_MAP_ZONE, 32'hFFFFFFFF, 32'h3C5A96, "MAP_ZONE of another entry");
    for (int c = 0; c < 8; c++)
      ring_check(0, TOP_CREDITS + c, 32'hFFFFFFFF, DEPTH, "CREDITS at rest");
    ring_write(0, TOP_ID, 32'h1, 1'b1);
    ring_write(0, TOP_MAP_STATE, 32'h1, 1'b1);
    ring_write(0, TOP_CREDITS + 3, 32'h1, 1'b1);
    ring_check(0, TOP_CREDITS + 3, 32'hFFFFFFFF, DEPTH, "CREDITS after a refused write");
    ring_read(0, 8'h09, rdata, 1'b1);
    ring_read(0, 8'h0F, rdata, 1'b1);
    ring_read(0, 8'h18, rdata, 1'b1);
    ring_write(0, 8'h20, 32'h1, 1'b1);
    ring_read(0, 8'hFF, rdata, 1'b1);
    ring_write(0, TOP_MAP_SELECT, 31);
    ring_write(0, TOP_MAP_COMMAND, 32'h2, 1'b1);
    ring_check(0, TOP_MAP_STATE, 32'hFFFFFFFF, MAP_IDLE, "MAP_STATE after a refused FINISH");

    // channel registers of every node
    // every node answers; channel 0 gets the whole map
    for (int n = 1; n <= 8; n++) begin
      ring_check(n, CH_ID, 32'hFFFFFFFF, 32'h5A430000 | DEPTH, "channel ID");
      ring_check(n, CH_STATUS, 32'hFFFFFFFF, 32'h2, "channel STATUS at rest");
      if (n != 1)
        continue;
      for (int s = 0; s < 4; s++) begin
        ring_check(n, CH_ZONE + s, 32'hFFFFFFFF, 32'h0, "ZONE at rest");
        ring_check(n, CH_ZONE_WP + s, 32'hFFFFFFFF, 32'h0, "ZONE_WP at rest");
      end
      ring_check(n, CH_BIST_RESULT, 32'hFFFFFFFF, 32'h0, "BIST_RESULT at rest");
      ring_write(n, CH_ID, 32'h0, 1'b1);
      ring_write(n, CH_STATUS, 32'hFFFFFFFF, 1'b1);
      ring_write(n, CH_ZONE_WP + 1, 32'h5, 1'b1);
      ring_write(n, CH_BIST_RESULT, 32'h5, 1'b1);
      ring_read(n, 8'h03, rdata, 1'b1);
      ring_read(n, 8'h0D, rdata, 1'b1);
      ring_read(n, 8'h10, rdata, 1'b1);
      ring_write(n, 8'hFF, 32'h1, 1'b1);
      ring_write(n, CH_CONTROL, 32'h1, 1'b1);
      ring_check(n, CH_STATUS, 32'hFFFFFFFF, 32'h202, "BIST refused on an online channel");
      ring_write(n, CH_CONTROL, 32'h2);
      ring_check(n, CH_STATUS, 32'hFFFFFFFF, 32'h2, "channel STATUS after clear");
    end
    for (int n = 9; n <= 15; n++) begin
      ring_read(n, CH_ID, rdata, 1'b1);
      ring_write(n, CH_ZONE, 32'h1, 1'b1);
    end

    // refused map commands leave the entry as it was
    open_zone(0, 0, 24'h009000, 50000);
    ring_write(0, TOP_MAP_SELECT, 0);
    ring_write(0, TOP_MAP_COMMAND, 32'h1, 1'b1);
    ring_write(0, TOP_MAP_CAPACITY, 32'h5, 1'b1);
    ring_check(0, TOP_MAP_CAPACITY, 32'h3FFFF, 50000, "capacity after a refused write");
    ring_check(0, TOP_MAP_STATE, 32'h3, MAP_OPEN, "state of an open entry");
    ring_check(1, CH_ZONE + 0, 32'hF, 32'h1, "open slot");

    // remaining capacity and write pointer follow the admitted appends
    void'(append(24'h009000, 7));
    void'(append(24'h009000, 5));
    wait_host_idle();
    wait_cycles(30);
    ring_write(0, TOP_MAP_SELECT, 0);
    ring_check(0, TOP_MAP_CAPACITY, 32'h3FFFF, 50000 - 12, "capacity after two appends");
    ring_check(1, CH_ZONE_WP + 0, 32'h3FFFF, 12, "write pointer after two appends");

    // two entries hold one zone: the lower one wins until it is idle
    open_zone(5, 0, 24'h009099, 50000);
    open_zone(1, 1, 24'h009099, 50000);
    for (int i = 0; i < 6; i++)
      void'(append(24'h009099, urange(2, 4)));
    void'(append(24'h009000, 3));
    wait_host_idle();
    finish_zone(5);
    wait_map_idle(5);
    for (int i = 0; i < 4; i++)
      void'(append(24'h009099, urange(2, 4)));
    wait_host_idle();

    // a finish and an offline change against a stream of lookups
    for (int i = 0; i < 10; i++)
      void'(append(24'h009000, urange(2, 3)));
    wait_cycles(600);
    finish_zone(0);
    wait_host_idle();
    open_zone(2, 3, 24'h009023, 50000);
    for (int i = 0; i < 10; i++)
      void'(append(24'h009023, urange(2, 3)));
    wait_cycles(500);
    set_offline(8'h04);
    wait_host_idle();
    finish_zone(11);
    while (!decided(epoch_of[11]))
      @(posedge clk);
    set_offline(8'h00);
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // ring reset window
  // ---------------------------------------------------------------------

  // Ring edges are counted as the interface does: edge 1 is the first at which ring_rst_n is low,
  // the edges before it count down from 0, and R1 is the first at which it is high again. A
  // request is sent at the edge at which ring_in_valid is high.
  localparam int LOW_EDGES = RESET_NS / 10;
  localparam int EDGE_R4 = LOW_EDGES + 4;

  // drive a request pulse for the ring cycle after the current edge
  task automatic ring_drive(int node, int addr, bit write, logic [31:0] wdata);
    ring_in_valid <= 1'b1;
    ring_in_write <= write;
    ring_in_node <= node[3:0];
    ring_in_addr <= addr[7:0];
    ring_in_wdata <= wdata;
    ring_busy = 1'b1;
    ring_got = 1'b0;
  endtask

  // Send a request at edge first_edge, and optionally a second one at a later edge second_edge,
  // around ring_rst_n held low for its minimum length. Returns with the count of
  // responses up to edge 4 and after it; the bench's monitor fails on a response from edge 5
  // while ring_rst_n is low, and on one that comes with no request.
  task automatic ring_window_pulse(int node, int addr, bit write, logic [31:0] wdata, int first_edge,
                                   bit second, int second_node, int second_addr, logic [31:0] second_wdata,
                                   int second_edge, output int early, output int late);
    int responses = ring_responses;
    int quiet = 0;
    int start_edge = (first_edge < 1 ? first_edge : 1) - 1;
    fork
      begin
        @(posedge ring_clk);
        repeat (first_edge - 1 - start_edge) @(posedge ring_clk);
        #0.1;
        ring_drive(node, addr, write, wdata);
        @(posedge ring_clk);
        #0.1;
        ring_in_valid <= 1'b0;
        if (second) begin
          repeat (second_edge - first_edge - 1) @(posedge ring_clk);
          if (second_edge - first_edge > 1)
            #0.1;
          ring_drive(second_node, second_addr, 1'b1, second_wdata);
          @(posedge ring_clk);
          #0.1;
          ring_in_valid <= 1'b0;
        end
      end
      begin
        realtime fall;
        @(posedge ring_clk);
        repeat (-start_edge) @(posedge ring_clk);
        #1.3;
        ring_rst_n = 1'b0;
        fall = $realtime;
        while (ring_low_cycles < RING_GRACE_CYCLES - 1)
          @(posedge ring_clk);
        #0.01;
        early = ring_responses - responses;
        #(fall + RESET_NS - $realtime);
        ring_rst_n = 1'b1;
      end
    join

    // a request sent by R4 is answered within a top round trip
    while (quiet < 30 && !(second && second_edge >= EDGE_R4 && ring_got)) begin
      @(posedge ring_clk);
      quiet++;
    end
    late = ring_responses - responses - early;
    ring_busy = 1'b0;
  endtask

  // A zone write to an idle map entry is sent at edge 0, so it is in flight when ring_rst_n falls
  // and must be performed. A capacity write to the same entry follows at each edge from 1 to R4.
  // The one at edge 1 is lost because the zone write is in flight, those at 2 and 3 are lost, those
  // from 4 to R3 ignored, and the one at R4 answered and performed. Without a request in flight, a
  // capacity write at edge 1 is performed without a response. A descriptor that waits for a credit
  // is looked up in every cycle meanwhile. After each, the entry is read back through the ring.
  // Then a write that clears channel c's BIST flags is sent at edge -2c - 1, -2c and -2c + 1, of
  // which only the first two reach the node in time to be performed.
  task automatic test_ring_window();
    logic [31:0] rdata;
    logic [23:0] zone_now;
    logic [17:0] capacity_now;
    logic [23:0] zone_cut;
    logic [17:0] capacity_sent;
    int entry = 30;
    int early;
    int late;
    bit performed;
    quiet_ports();

    // fill channel 3's tracker, so that one more descriptor waits and is looked up every cycle
    sequencer_auto[3] = 1'b0;
    open_zone(3, 2, 24'h00E032, 100000);
    for (int i = 0; i < DEPTH + 1; i++)
      void'(append(24'h00E032, 1));
    wait_host_stalled(200);

    // zone values carry 10 in bits 17:16 and capacities 01, so a word that lands in the other
    // field shows
    zone_now = 24'hA6C0FE;
    capacity_now = 18'h1ABCD;
    ring_write(0, TOP_MAP_SELECT, entry);
    ring_write(0, TOP_MAP_ZONE, {8'b0, zone_now});
    ring_write(0, TOP_MAP_CAPACITY, {14'b0, capacity_now});
    for (int pass = 0; pass < 2; pass++) begin
      for (int edge_sent = 1; edge_sent <= (pass == 0 ? EDGE_R4 : 4); edge_sent++) begin
        bit taken;
        // From edge 5 to the last low edge the synchronized reset has held every ring register
        // for a cycle or more, so a request meets the same state at each; 6 and 7 are left out.
        if (edge_sent > 5 && edge_sent < LOW_EDGES)
          continue;
        zone_cut = 24'hA60000 | 24'(16'h1111 * (edge_sent + 16 * pass));
        capacity_sent = 18'h10000 | 18'(16'h0F0F * (edge_sent + 16 * pass));
        ring_write(0, TOP_MAP_SELECT, entry);
        if (pass == 0)
          ring_window_pulse(0, TOP_MAP_ZONE, 1'b1, {8'b0, zone_cut}, 0,
                            1'b1, 0, TOP_MAP_CAPACITY, {14'b0, capacity_sent}, edge_sent, early, late);
        else
          ring_window_pulse(0, TOP_MAP_CAPACITY, 1'b1, {14'b0, capacity_sent}, edge_sent,
                            1'b0, 0, 0, 0, 0, early, late);
        if (early != 0)
          fail($sformatf("a response by edge 4 to a top request, pass %0d, edge %0d", pass, edge_sent));

        // the first request after the window is answered; the entry holds what the writes put there
        ring_read(0, TOP_MAP_SELECT, rdata);
        if (rdata != entry)
          fail($sformatf("MAP_SELECT reads %0d after ring_rst_n cut a map write", rdata));
        ring_read(0, TOP_MAP_ZONE, rdata);
        if (pass == 0 && rdata != {8'b0, zone_cut})
          fail($sformatf("zone field %06h after a zone write sent at edge 0 (%06h over %06h), capacity write at edge %0d",
                         rdata, zone_cut, zone_now, edge_sent));
        if (pass == 1 && rdata != {8'b0, zone_now})
          fail($sformatf("zone field %06h after a capacity write at edge %0d, expected %06h", rdata, edge_sent, zone_now));
        zone_now = rdata[23:0];
        ring_read(0, TOP_MAP_CAPACITY, rdata);
        taken = rdata == {14'b0, capacity_sent};
        if (!taken && rdata != {14'b0, capacity_now})
          fail($sformatf("capacity field %05h after a capacity write of %05h over %05h at edge %0d",
                         rdata, capacity_sent, capacity_now, edge_sent));
        if (edge_sent >= EDGE_R4) begin
          if (late != 1 || ring_error || !taken)
            fail($sformatf("a capacity write at R4: %0d answers, error %0d, taken %0d", late, ring_error, taken));
        end else if (late != 0)
          fail($sformatf("a capacity write sent at edge %0d, pass %0d, was answered", edge_sent, pass));
        else if (taken != (pass == 1 && edge_sent == 1))
          fail($sformatf("a capacity write sent at edge %0d, pass %0d, was performed %0d times", edge_sent, pass, taken));
        capacity_now = rdata[17:0];
        $display("bench: ring reset window pass %0d, capacity write at edge %0d: %0d answers, performed %0d times",
                 pass, edge_sent, late, taken);
      end
    end
    ring_check(0, TOP_MAP_STATE, 32'hFFFFFFFF, MAP_IDLE, "state of the idle entry after the ring reset window");

    // a channel write in flight is performed only if it left early enough to reach its node
    for (int pick = 0; pick < 2; pick++) begin
      int c = pick == 0 ? 0 : 3;
      for (int edge_sent = -2 * c - 1; edge_sent <= -2 * c + 1; edge_sent++) begin
        ring_write(c + 1, CH_CONTROL, 32'h1, 1'b1);
        ring_check(c + 1, CH_STATUS, 32'h200, 32'h200, "BIST refused flag before the cut clear");
        ring_window_pulse(c + 1, CH_CONTROL, 1'b1, 32'h2, edge_sent, 1'b0, 0, 0, 0, 0, early, late);
        if (late != 0)
          fail($sformatf("a response after edge 4 to a channel %0d write sent at edge %0d", c, edge_sent));
        ring_read(c + 1, CH_STATUS, rdata);
        performed = !rdata[9];
        if (performed != (edge_sent <= -2 * c))
          fail($sformatf("a write to channel %0d sent at edge %0d was performed %0d times", c, edge_sent, performed));
        $display("bench: ring reset window, channel %0d write at edge %0d: %0d answers by edge 4, performed %0d times",
                 c, edge_sent, early, performed);
      end
    end

    // the waiting descriptor's entry is untouched, then its zone is finished and all completes
    ring_write(0, TOP_MAP_SELECT, 14);
    ring_check(0, TOP_MAP_STATE, 32'hFFFFFFFF, MAP_OPEN, "state of the entry with a waiting descriptor");
    ring_check(0, TOP_MAP_ZONE, 32'hFFFFFFFF, 24'h00E032, "zone of the entry with a waiting descriptor");
    sequencer_auto[3] = 1'b1;
    finish_zone(14);
    drain_all();
  endtask

  // A map command that meets a full command queue waits for room, so ring_rst_n can cut it while it
  // waits. Three appends of channel 0 are admitted with their data held back, and a finish of their
  // zone queues a Zone Finish behind them, which fills the queue. A FINISH of an entry of channel 1
  // is then sent and cut. Requests from R4 on, a select of another entry, a state read and a
  // DRAM_BASE write, are answered with an error while it waits and change nothing. Once the host
  // data arrives the cut FINISH lands on its own entry and finishes that entry's slot.
  task automatic test_ring_queue_cut();
    logic [31:0] rdata;
    int held_entry = 2;
    int cut_entry = 6;
    int other_entry = 7;
    logic [10:0] base = dram_base;
    longint start;
    int top_trip;
    int tries = 0;
    quiet_ports();

    // three admitted appends without data, then a Zone Finish behind them
    open_zone(0, 2, 24'h00E002, 100000);
    open_zone(1, 2, 24'h00E012, 100000);
    host_hold = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(append(24'h00E002, 1));
    while (cmd_queue.size() > 0 || cmd_busy)
      @(posedge clk);
    wait_cycles(40);
    ring_check(0, TOP_CREDITS + 0, 32'hFFFFFFFF, DEPTH - 3, "credits of channel 0 with three appends held");
    finish_zone(held_entry);

    // a FINISH that meets the full queue waits unanswered, and ring_rst_n cuts it
    start = ring_cycle;
    ring_write(0, TOP_MAP_SELECT, cut_entry);
    top_trip = int'(ring_cycle - start);
    ring_issue(0, TOP_MAP_COMMAND, 1'b1, 32'h2);
    repeat (top_trip + 4) @(posedge ring_clk);
    if (ring_got)
      fail("a FINISH was answered while the command queue was full");
    ring_reset(RESET_NS, RING_SETTLE_CYCLES);
    map_state[cut_entry] = MAP_FINISHING;
    epoch_of[cut_entry].finish_requested = 1'b1;
    epoch_of[cut_entry].finished = 1'b1;
    seq_update(epoch_of[cut_entry]);

    // requests from R4 on are refused while the cut FINISH waits
    ring_next_edge(0, TOP_MAP_SELECT, 1'b1, other_entry, 1'b1);
    if (!ring_error)
      fail("a MAP_SELECT write at R4 was answered without an error while a cut FINISH waited");
    ring_issue(0, TOP_MAP_STATE, 1'b0, 32'b0, 1'b1);
    if (!ring_error)
      fail("a MAP_STATE read was answered without an error while a cut FINISH waited");
    ring_issue(0, TOP_DRAM_BASE, 1'b1, {21'b0, ~base}, 1'b1);
    if (!ring_error)
      fail("a DRAM_BASE write was answered without an error while a cut FINISH waited");
    $display("bench: three requests from R4 refused while a cut FINISH waits, by cycle %0d", cycle);

    // the host data frees the queue, the cut FINISH lands, and the ring answers again
    host_hold = 1'b0;
    ring_error = 1'b1;
    while (ring_error) begin
      if (++tries > 40)
        fail("the top still refuses requests long after the host data of the full queue arrived");
      wait_cycles(20);
      ring_issue(0, TOP_MAP_SELECT, 1'b0, 32'b0, 1'b1);
    end
    if (ring_data != cut_entry)
      fail($sformatf("MAP_SELECT reads %0d after a cut FINISH landed, expected %0d", ring_data, cut_entry));
    ring_read(0, TOP_MAP_STATE, rdata);
    if (rdata[1:0] == MAP_OPEN)
      fail("the FINISH cut by ring_rst_n while the command queue was full was lost");
    ring_check(0, TOP_DRAM_BASE, 32'hFFFFFFFF, 32'(base), "DRAM_BASE after a refused write");
    ring_check(2, CH_ZONE + 2, 32'hF, 32'h2, "slot finished by a cut FINISH");
    $display("bench: the cut FINISH landed on entry %0d, first answer after %0d tries, by cycle %0d",
             cut_entry, tries, cycle);

    // the held appends complete, and their zone is flushed whole
    wait_completions();
    wait_cycles(100);
    if (flushed_short(epoch_of[held_entry]))
      fail("the zone finished behind the held appends was not flushed whole");
    if (aw_addr_queue.size() != 0 || w_done.size() != 0 || w_count != 0)
      fail("DRAM port left a burst incomplete");
    ring_check(0, TOP_CREDITS + 0, 32'hFFFFFFFF, DEPTH, "credits of channel 0 after the held appends");
  endtask

  // A MAP_ZONE or MAP_CAPACITY write takes no place in the command queue, so it is answered at
  // once while the queue is full. The queue is filled as in the cut FINISH case, both writes go
  // to an idle entry, and then ring_rst_n cuts a zone write sent at edge 0, after which a
  // capacity write at R4 must be answered without an error. A FINISH sent last must still wait,
  // which shows that the queue was full throughout.
  task automatic test_map_write_queue_full();
    logic [31:0] rdata;
    int held_entry = 1;
    int proof_entry = 7;
    int idle_entry = 25;
    logic [23:0] zone_value = 24'h5C3A17;
    logic [17:0] capacity_value = 18'h2D1E4;
    logic [23:0] zone_cut = 24'hA65B21;
    logic [17:0] capacity_r4 = 18'h1C3B5;
    int waited;
    int early;
    int late;
    quiet_ports();

    // fill the command queue: three appends without data, then a Zone Finish behind them
    open_zone(0, 1, 24'h00E101, 100000);
    open_zone(1, 3, 24'h00E113, 100000);
    host_hold = 1'b1;
    for (int i = 0; i < 3; i++)
      void'(append(24'h00E101, urange(1, 20)));
    while (cmd_queue.size() > 0 || cmd_busy)
      @(posedge clk);
    wait_cycles(40);
    finish_zone(held_entry);
    $display("bench: command queue filled by cycle %0d, writing the fields of idle entry %0d", cycle, idle_entry);

    // write both fields of an idle entry, each answered within 40 ring cycles
    ring_write(0, TOP_MAP_SELECT, idle_entry);
    for (int field = 0; field < 2; field++) begin
      int addr = field == 0 ? TOP_MAP_ZONE : TOP_MAP_CAPACITY;
      string name = field == 0 ? "MAP_ZONE" : "MAP_CAPACITY";
      ring_issue(0, addr, 1'b1, field == 0 ? {8'b0, zone_value} : {14'b0, capacity_value});
      for (waited = 0; waited < 40 && !ring_got; waited++)
        @(posedge ring_clk);
      if (!ring_got)
        fail($sformatf("a %s write to idle entry %0d was not answered within 40 ring_clk cycles while the command queue was full",
                       name, idle_entry));
      else if (ring_error)
        fail($sformatf("a %s write to idle entry %0d was answered with ring_out_error while the command queue was full",
                       name, idle_entry));
      else
        $display("bench: %s write with the command queue full answered after %0d ring cycles", name, waited);
    end
    ring_check(0, TOP_MAP_ZONE, 32'hFFFFFFFF, zone_value, "zone field written while the command queue was full");
    ring_check(0, TOP_MAP_CAPACITY, 32'hFFFFFFFF, capacity_value, "capacity field written while the command queue was full");

    // cut a zone write sent at edge 0 with a minimum ring reset; the capacity write at R4 is answered
    ring_window_pulse(0, TOP_MAP_ZONE, 1'b1, {8'b0, zone_cut}, 0,
                      1'b1, 0, TOP_MAP_CAPACITY, {14'b0, capacity_r4}, EDGE_R4, early, late);
    if (late != 1 || ring_error)
      fail($sformatf("after ring_rst_n cut a MAP_ZONE write while the command queue was full, the request at R4 got %0d answers, error %0d",
                     late, ring_error));
    ring_check(0, TOP_MAP_SELECT, 32'hFFFFFFFF, idle_entry, "MAP_SELECT after a cut zone write with the command queue full");
    ring_check(0, TOP_MAP_ZONE, 32'hFFFFFFFF, zone_cut, "zone field after a cut zone write sent at edge 0");
    ring_check(0, TOP_MAP_CAPACITY, 32'hFFFFFFFF, capacity_r4, "capacity field after a write at R4");
    ring_check(0, TOP_MAP_STATE, 32'hFFFFFFFF, MAP_IDLE, "state of the idle entry after its fields were written");
    $display("bench: a map write cut by ring_rst_n with the command queue full, request at R4 answered, by cycle %0d", cycle);

    // a FINISH still waits, so the queue was full throughout
    ring_write(0, TOP_MAP_SELECT, proof_entry);
    ring_issue(0, TOP_MAP_COMMAND, 1'b1, 32'h2);
    repeat (40) @(posedge ring_clk);
    if (ring_got)
      fail("bench: a FINISH was answered, so the command queue was not full during the map writes");
    map_state[proof_entry] = MAP_FINISHING;
    epoch_of[proof_entry].finish_requested = 1'b1;
    epoch_of[proof_entry].finished = 1'b1;
    host_hold = 1'b0;
    wait_ring_response("a FINISH that waited for room in the command queue");
    if (ring_error)
      fail("a FINISH that waited for room in the command queue was answered with an error");
    seq_update(epoch_of[proof_entry]);
    wait_map_idle(proof_entry);
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // events
  // ---------------------------------------------------------------------

  task automatic test_events();
    Append a1;
    Append a2;
    Append probe_append;
    bit early [int];
    int low_tau;
    int high_tau;
    int tau;
    sink_percent = 100;
    sequencer_auto[0] = 1'b0;
    open_zone_soon(0, 0, 24'h00A000, 100000);
    open_zone_soon(0, 1, 24'h00A001, 100000);
    open_zone_soon(4, 0, 24'h00A040, 100000);

    // wordline pairing: unit 1 completes nothing, unit 2 completes what ends in units 0 to 2
    a1 = append(24'h00A000, 20);
    a2 = append(24'h00A000, 30);
    for (int i = 0; i < 6; i++)
      void'(append(24'h00A040, urange(4, 8)));
    wait_host_idle();
    wait_cycles(300);
    send_event(0, 0, 0);
    send_event(0, 0, 1);
    wait_cycles(100);
    if (a1.done)
      fail("an append ending in unit 1 completed on unit 1");
    send_event(0, 0, 2);
    wait_cycles(30);
    if (!a1.done || a2.done)
      fail("unit 2 must complete the append ending in unit 1 and no later one");
    send_event(0, 0, 4);
    wait_cycles(60);
    if (a2.done)
      fail("an append ending in unit 3 completed on unit 4");

    // a unit reported late: later appends are admitted meanwhile and wait too
    for (int i = 0; i < 4; i++)
      void'(append(24'h00A000, 3));
    wait_host_idle();
    wait_cycles(1500);
    if (a2.done)
      fail("an append completed before its late unit");
    send_event(0, 0, 5);
    wait_cycles(60);
    if (!a2.done)
      fail("the late unit did not complete its append");

    // an event for a slot with no entry has no effect
    send_event(0, 3, 15'h7FFF);
    send_event(3, 2, 15'h7FFF);
    wait_cycles(50);

    // an event against an admission: sweep its cycle around the descriptor's
    for (int shift = -13; shift <= 26; shift++) begin
      wait_host_idle();
      wait_cycles(20);
      @(posedge clk);
      if (shift < 0) begin
        send_event(0, 1, 2);
        repeat (-shift) @(posedge clk);
        probe_append = append(24'h00A001, 1);
      end else begin
        probe_append = append(24'h00A001, 1);
        repeat (shift) @(posedge clk);
        send_event(0, 1, 2);
      end
      wait_cycles(80);
      tau = int'(last_event_at[1] - probe_append.t_cmd);
      if (early.exists(tau) && early[tau] != probe_append.done)
        fail($sformatf("an event %0d cycles after the descriptor completes the append only sometimes", tau));
      early[tau] = probe_append.done;
      if (!probe_append.done) begin
        send_event(0, 1, 2);
        wait_cycles(30);
        if (!probe_append.done)
          fail("an append missed a later event");
      end
    end
    low_tau = 1000;
    high_tau = -1000;
    foreach (early[t]) begin
      if (early[t] && t < low_tau)
        low_tau = t;
      if (!early[t] && t > high_tau)
        high_tau = t;
    end
    $display("bench: an event completes an append when it reaches the port %0d or more cycles after the descriptor",
             low_tau);
    if (high_tau > low_tau)
      fail($sformatf("events against admissions: completed at %0d cycles but not at %0d", low_tau, high_tau));
    if (low_tau <= -EVENT_LEAD - 1)
      fail($sformatf("an event %0d cycles before the descriptor completed the append", -low_tau));
    if (low_tau > 20)
      fail($sformatf("an event %0d cycles after the descriptor did not complete the append", low_tau - 1));
    if (latency_checks == 0)
      fail("no event met the conditions of the latency check");

    // slot 1 is empty again; two appends of slot 0, then one of slot 1, complete on their own events
    wait_host_idle();
    wait_cycles(60);
    a1 = append(24'h00A000, 1);
    a2 = append(24'h00A000, 1);
    probe_append = append(24'h00A001, 1);
    wait_host_idle();
    wait_cycles(60);
    send_event(0, 0, a2.need);
    wait_cycles(60);
    if (!a1.done || !a2.done || probe_append.done)
      fail("an event of slot 0 must complete both appends of slot 0 and none of slot 1");
    send_event(0, 1, probe_append.need);
    wait_cycles(60);
    if (!probe_append.done)
      fail("an event of slot 1 did not complete its append");

    // appends that an event satisfied still complete OK when a write error of their zone
    // follows while they wait behind held-back completions; slot 1's completions fill the
    // top's buffer first, so every append of slot 0, its oldest too, is still in the tracker
    sink_low_until = cycle + 1_000_000;
    a1 = append(24'h00A000, 1);
    for (int i = 0; i < 6; i++)
      a2 = append(24'h00A001, 1);
    for (int i = 0; i < 7; i++)
      a1 = append(24'h00A000, 1);
    wait_host_idle();
    wait_cycles(60);
    send_event(0, 1, a2.need);
    wait_cycles(100);
    send_event(0, 0, a1.need);
    wait_cycles(100);
    error_id = 0;
    error_resp = 2;
    error_armed = 1'b1;
    finish_zone(0);
    while (error_armed)
      @(posedge clk);
    wait_cycles(100);

    // a later event for the same units meets the done appends after the error and changes nothing
    send_event(0, 0, a1.need);
    wait_cycles(60);
    sink_low_until = cycle;
    wait_slot_appends(0);
    wait_slot_appends(1);

    // the sequencer takes over and pads
    sequencer_auto[0] = 1'b1;
    for (int s = 0; s < 4; s++)
      if (epoch_of[s] != null)
        seq_update(epoch_of[s]);
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // mbist
  // ---------------------------------------------------------------------

  task automatic test_mbist();
    longint start;
    sink_percent = 100;
    open_zone_soon(0, 0, 24'h00B000, 100000);
    open_zone_soon(0, 1, 24'h00B001, 100000);
    open_zone_soon(2, 2, 24'h00B022, 100000);
    for (int i = 0; i < 4; i++)
      void'(append(i % 3 == 2 ? 24'h00B022 : 24'h00B000 + i % 3, urange(4, 8)));
    wait_cycles(1500);

    // refused while online and in traffic, then while offline but not drained
    ring_write(1, CH_CONTROL, 32'h1, 1'b1);
    ring_check(1, CH_STATUS, 32'h260, 32'h200, "BIST refused in traffic");
    if (!data_busy && data_queue.size() == 0)
      fail("bench: the host stream ended before BIST was refused in traffic");
    set_offline(8'h01);
    wait_cycles(200);
    ring_check(1, CH_STATUS, 32'h2, 32'h0, "drained in traffic");
    ring_write(1, CH_CONTROL, 32'h1, 1'b1);
    wait_host_idle();
    finish_zone(0);
    finish_zone(1);
    finish_zone(10);
    wait_completions();
    wait_drained(0);
    ring_write(1, CH_CONTROL, 32'h2);
    ring_check(1, CH_STATUS, 32'h3C0, 32'h0, "BIST flags after clear");

    // pass on an offline drained channel
    start = cycle;
    ring_write(1, CH_CONTROL, 32'h1);
    ring_check(1, CH_STATUS, 32'h60, 32'h20, "BIST busy");
    wait_bist_done(0);
    $display("bench: BIST finished within %0d cycles", cycle - start);
    ring_check(1, CH_STATUS, 32'h3E0, 32'h040, "BIST passed");
    ring_check(1, CH_BIST_RESULT, 32'hFFFF, 32'h0, "BIST_RESULT after a pass");
    ring_write(1, CH_CONTROL, 32'h2);

    // fail with a stuck bit; no other channel reads an SRAM meanwhile
    wait_cycles(300);
    sram_fault_addr = 37;
    sram_fault_bit = 77;
    sram_fault_value = 1'b1;
    sram_fault_on = 1'b1;
    ring_write(1, CH_CONTROL, 32'h1);
    wait_bist_done(0);
    sram_fault_on = 1'b0;
    ring_check(1, CH_STATUS, 32'h3E0, 32'h0C0, "BIST failed");
    ring_check(1, CH_BIST_RESULT, 32'hFF0F, 32'h250F, "BIST_RESULT after a stuck bit");
    ring_write(1, CH_CONTROL, 32'h2);
    ring_check(1, CH_STATUS, 32'h3C0, 32'h0, "BIST flags after clear");
    ring_check(1, CH_ZONE + 0, 32'hF, 32'h2, "zone state kept across BIST");

    // the same bit stuck at 0 on the seven other channels at once, all offline and drained;
    // only the r1 reads of March C- see it
    set_offline(8'hFF);
    sram_fault_value = 1'b0;
    sram_fault_on = 1'b1;
    for (int c = 1; c < 8; c++)
      ring_write(c + 1, CH_CONTROL, 32'h1);
    for (int c = 1; c < 8; c++)
      wait_bist_done(c);
    sram_fault_on = 1'b0;
    for (int c = 1; c < 8; c++) begin
      ring_check(c + 1, CH_STATUS, 32'h3E0, 32'h0C0, "BIST failed");
      ring_check(c + 1, CH_BIST_RESULT, 32'hFFFF, 32'h250F, "BIST_RESULT after a bit stuck at 0");
    end
    $display("bench: BIST found a bit stuck at 0 on channels 1 to 7 by cycle %0d", cycle);

    // traffic is correct afterwards
    set_offline(8'h00);
    open_zone_soon(0, 0, 24'h00B100, 100000);
    open_zone_soon(0, 1, 24'h00B101, 100000);
    open_zone_soon(2, 2, 24'h00B122, 100000);
    for (int i = 0; i < 3; i++)
      void'(append(i % 3 == 2 ? 24'h00B122 : 24'h00B100 + i % 3, urange(4, 8)));
    drain_all();
  endtask

  // ---------------------------------------------------------------------
  // wide offset
  // ---------------------------------------------------------------------

  // Fill one zone of channel 0 with 8,192 sectors at full rate, so that the
  // appends behind them complete at sector offsets with bit 13 set. The
  // stream takes about 1.05 million cycles, the least that the host port
  // allows.
  task automatic test_wide_offset();
    Append last;
    int streamed = 0;
    sink_percent = 100;
    sink_low_until = 0;
    w_percent = 100;
    aw_percent = 100;
    b_delay_max = 2;
    cmd_gap_max = 0;
    data_gap_max = 0;
    beat_gap_percent = 0;
    sequencer_delay_min = 4;
    sequencer_delay_max = 12;
    open_zone(0, 1, 24'h00E001, 9000);

    // queue 255-sector appends up to sector 8,192
    while (streamed < 8192) begin
      int count = 8192 - streamed > 255 ? 255 : 8192 - streamed;
      void'(append(24'h00E001, count, 1'b1));
      streamed += count;
    end

    // two appends past the mark
    void'(append(24'h00E001, 3, 1'b1));
    last = append(24'h00E001, 5, 1'b1);
    while (cmd_queue.size() > 0 || data_queue.size() > 0 || cmd_busy || data_busy) begin
      @(posedge clk);
      if (cycle % 100000 == 0)
        $display("bench: wide offset stream at cycle %0d, %0d appends still to send", cycle, data_queue.size());
    end
    drain_all();
    ring_check(1, CH_ZONE_WP + 1, 32'h3FFFF, 8200, "write pointer after the wide stream");
    if (last.status_seen != 0 || last.wp != 8195)
      fail($sformatf("the append at sector 8,195 completed with status %0d at offset %0d", last.status_seen, last.wp));
    $display("bench: appends at sector offsets 8,192 and 8,195 completed by cycle %0d", cycle);
  endtask

  // ---------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------

  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    void'($urandom(seed));
    ring_phase_ns = 1.0 + real'($urandom % 8000) / 1000.0;

    // Move the ring edges onto the clk falling edge inside the same clk cycle. No register
    // samples there, so in a zero-delay simulation the ring edge keeps its place between the two
    // rising edges, and the simulator evaluates both clocks in one time step instead of two.
    ring_phase_ns = period_ns * real'($rtoi(ring_phase_ns / period_ns + 0.5));
    $display("bench: test %s, seed %0d, clk period %0.3f ns, ring_clk phase %0.3f ns",
             test_name, seed, period_ns, ring_phase_ns);

    // the resets run starts from a random state with both resets high
    if (test_name == "resets") begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever #5.0 ring_clk = ~ring_clk;
      end
    join_none

    if (test_name != "resets") begin
      #(100.0);
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      while (!armed)
        @(posedge clk);
      wait_cycles(100);
    end

    case (test_name)
      "smoke": fork test_smoke(); join
      "sustained": fork test_sustained(); join
      "wide_offset": fork test_wide_offset(); join
      "virus": fork test_virus(); join
      "splits": fork test_splits(); join
      "zones": fork test_zones(); join
      "tracker_full": fork begin test_tracker_full(); test_finish_waiting(); end join
      "dram": fork begin test_dram(); test_dram_response_limit(); end join
      "errors": fork begin test_errors(); test_late_error(); test_reopen_late_error(); test_busy_slots(); end join
      "resets": fork begin test_resets(); test_reset_cases(); test_reset_write_sweep(); end join
      "ring": fork begin test_ring(); test_ring_window(); test_ring_queue_cut(); test_map_write_queue_full(); end join
      "events": fork test_events(); join
      "mbist": fork test_mbist(); join
      "reset_cases": fork test_reset_cases(); join
      "late_error": fork test_late_error(); join
      "busy_slots": fork test_busy_slots(); join
      "ring_window": fork begin test_ring_window(); test_ring_queue_cut(); end join
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
