// Four-state reset bench of the top

module xprop_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import zae_pkg::*;

  localparam real RESET_NS = 80.0;
  localparam real WATCHDOG_NS = 40000.0;
  localparam int CORE_SETTLE_EDGES = 8;
  localparam int RING_SETTLE_EDGES = 6;
  localparam int RING_TIMEOUT = 400;
  localparam int OUTPUTS = 20;
  localparam logic [ZONE_W-1:0] ZONE = 24'h00_0A51;
  localparam int CHANNEL = 2;
  localparam int SLOT = 1;

  // Clocks. The ring clock is offset so that its edges never meet the core clock's.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #0.5ns clk = ~clk;
  initial begin
    #0.37ns;
    forever #5ns ring_clk = ~ring_clk;
  end

  // inputs, every one driven from time 0
  logic                rst_n = 1'b0;
  logic                ring_rst_n = 1'b0;
  logic                host_cmd_valid = 1'b0;
  logic [ZONE_W-1:0]   host_cmd_zone = '0;
  logic [TAG_W-1:0]    host_cmd_tag = '0;
  logic [SECT_W-1:0]   host_cmd_sectors = '0;
  logic                host_data_tvalid = 1'b0;
  logic [DATA_W-1:0]   host_data_tdata = '0;
  logic                host_data_tlast = 1'b0;
  logic                cpl_ready = 1'b1;
  logic                dram_awready = 1'b1;
  logic                dram_wready = 1'b1;
  logic                dram_bvalid = 1'b0;
  logic [1:0]          dram_bresp = 2'b00;
  logic [AWID_W-1:0]   dram_bid = '0;
  logic                pgm_valid = 1'b0;
  logic [2:0]          pgm_channel = '0;
  logic [1:0]          pgm_slot = '0;
  logic [UNIT_W-1:0]   pgm_unit = '0;
  logic                ring_in_valid = 1'b0;
  logic                ring_in_write = 1'b0;
  logic [3:0]          ring_in_node = '0;
  logic [7:0]          ring_in_addr = '0;
  logic [31:0]         ring_in_wdata = '0;
  logic                scan_en = 1'b0;
  logic                test_mode = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;

  // outputs
  wire                 host_cmd_ready;
  wire                 host_data_tready;
  wire                 cpl_valid;
  wire [TAG_W-1:0]     cpl_tag;
  wire [WP_W-1:0]      cpl_offset;
  wire [STATUS_W-1:0]  cpl_status;
  wire                 dram_awvalid;
  wire [ADDR_W-1:0]    dram_awaddr;
  wire [7:0]           dram_awlen;
  wire [2:0]           dram_awsize;
  wire [1:0]           dram_awburst;
  wire [AWID_W-1:0]    dram_awid;
  wire                 dram_wvalid;
  wire [DATA_W-1:0]    dram_wdata;
  wire [DATA_W/8-1:0]  dram_wstrb;
  wire                 dram_wlast;
  wire                 dram_bready;
  wire                 ring_out_valid;
  wire                 ring_out_error;
  wire [31:0]          ring_out_rdata;
  wire [TOP_CHAINS-1:0] scan_out;

  zae_top dut (.*);

  // Count the edges since each reset fell. An output is checked once its
  // reset has settled after power-on, and from then on in every cycle.
  int core_edges = 0;
  int ring_edges = 0;
  bit core_known = 1'b0;
  bit ring_known = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      core_edges <= core_edges + 1;
    else
      core_edges <= 0;
    if (!rst_n && core_edges + 1 >= CORE_SETTLE_EDGES)
      core_known <= 1'b1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_edges <= ring_edges + 1;
    else
      ring_edges <= 0;
    if (!ring_rst_n && ring_edges + 1 >= RING_SETTLE_EDGES)
      ring_known <= 1'b1;
  end

  // tally of each output's samples and misses
  string names [OUTPUTS];
  string kinds [OUTPUTS];
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  int not_low [OUTPUTS];
  int cycles_checked = 0;

  task automatic sample(int index, string name, string kind, bit active, bit is_unknown, bit must_be_low, bit is_low);
    names[index] = name;
    kinds[index] = kind;
    if (!active)
      return;
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] < 3)
        $display("xprop: FAIL %s is X or Z at %0.1f ns", name, $realtime);
      unknown[index]++;
    end else if (must_be_low && !is_low) begin
      if (not_low[index] < 3)
        $display("xprop: FAIL %s is high in reset at %0.1f ns", name, $realtime);
      not_low[index]++;
    end
  endtask

  // Sample every output in the middle of each core cycle. Control outputs must
  // be 0 or 1 always, data outputs whenever their valid is high.
  always @(negedge clk) begin
    bit core_low;
    bit ring_low;
    core_low = !rst_n && core_edges >= CORE_SETTLE_EDGES;
    ring_low = !ring_rst_n && ring_edges >= RING_SETTLE_EDGES;
    if (core_known)
      cycles_checked++;
    sample(0, "host_cmd_ready", "control", core_known, $isunknown(host_cmd_ready), core_low, host_cmd_ready === 1'b0);
    sample(1, "host_data_tready", "control", core_known, $isunknown(host_data_tready), core_low, host_data_tready === 1'b0);
    sample(2, "cpl_valid", "control", core_known, $isunknown(cpl_valid), core_low, cpl_valid === 1'b0);
    sample(3, "dram_awvalid", "control", core_known, $isunknown(dram_awvalid), core_low, dram_awvalid === 1'b0);
    sample(4, "dram_awlen", "control", core_known, $isunknown(dram_awlen), 1'b0, 1'b1);
    sample(5, "dram_awsize", "control", core_known, $isunknown(dram_awsize), 1'b0, 1'b1);
    sample(6, "dram_awburst", "control", core_known, $isunknown(dram_awburst), 1'b0, 1'b1);
    sample(7, "dram_wvalid", "control", core_known, $isunknown(dram_wvalid), core_low, dram_wvalid === 1'b0);
    sample(8, "dram_wstrb", "control", core_known, $isunknown(dram_wstrb), 1'b0, 1'b1);
    sample(9, "dram_wlast", "control", core_known, $isunknown(dram_wlast), 1'b0, 1'b1);
    sample(10, "dram_bready", "control", core_known, $isunknown(dram_bready), core_low, dram_bready === 1'b0);
    sample(11, "ring_out_valid", "control", ring_known, $isunknown(ring_out_valid), ring_low, ring_out_valid === 1'b0);
    sample(12, "cpl_tag", "data", core_known && cpl_valid === 1'b1, $isunknown(cpl_tag), 1'b0, 1'b1);
    sample(13, "cpl_offset", "data", core_known && cpl_valid === 1'b1, $isunknown(cpl_offset), 1'b0, 1'b1);
    sample(14, "cpl_status", "data", core_known && cpl_valid === 1'b1, $isunknown(cpl_status), 1'b0, 1'b1);
    sample(15, "dram_awaddr", "data", core_known && dram_awvalid === 1'b1, $isunknown(dram_awaddr), 1'b0, 1'b1);
    sample(16, "dram_awid", "data", core_known && dram_awvalid === 1'b1, $isunknown(dram_awid), 1'b0, 1'b1);
    sample(17, "dram_wdata", "data", core_known && dram_wvalid === 1'b1, $isunknown(dram_wdata), 1'b0, 1'b1);
    sample(18, "ring_out_error", "data", ring_known && ring_out_valid === 1'b1, $isunknown(ring_out_error), 1'b0, 1'b1);
    sample(19, "ring_out_rdata", "data", ring_known && ring_out_valid === 1'b1, $isunknown(ring_out_rdata), 1'b0, 1'b1);
  end

  // DRAM write port: random readies, one OKAY response for each burst once both its AW and its last W are in.
  // Like the DRAM controller, it drops its bursts in reset.
  logic [AWID_W-1:0] burst_ids [64];
  int bursts_addressed = 0;
  int bursts_written = 0;
  int bursts_answered = 0;
  int beats_written = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      bursts_addressed <= 0;
      bursts_written <= 0;
      bursts_answered <= 0;
    end else begin
      if (dram_awvalid === 1'b1 && dram_awready) begin
        burst_ids[bursts_addressed % 64] <= dram_awid;
        bursts_addressed <= bursts_addressed + 1;
      end
      if (dram_wvalid === 1'b1 && dram_wready) begin
        beats_written <= beats_written + 1;
        if (dram_wlast === 1'b1)
          bursts_written <= bursts_written + 1;
      end
      if (dram_bvalid && dram_bready === 1'b1)
        bursts_answered <= bursts_answered + 1;
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      dram_bvalid <= 1'b0;
      dram_awready <= 1'b1;
      dram_wready <= 1'b1;
    end else begin
      dram_awready <= ($urandom % 4) != 0;
      dram_wready <= ($urandom % 8) != 0;
      cpl_ready <= ($urandom % 4) != 0;
      if (bursts_answered < bursts_addressed && bursts_answered < bursts_written) begin
        dram_bvalid <= 1'b1;
        dram_bid <= burst_ids[bursts_answered % 64];
      end else begin
        dram_bvalid <= 1'b0;
      end
    end
  end

  // Send one ring request and wait for its response. Requests go out half a ring cycle from its edges.
  logic [31:0] ring_data;
  bit ring_error;

  task automatic ring_access(int node, int addr, bit write, logic [31:0] wdata);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_node = 4'(node);
    ring_in_addr = 8'(addr);
    ring_in_wdata = wdata;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_wdata = $urandom;
    for (int wait_cycles = 0; wait_cycles < RING_TIMEOUT; wait_cycles++) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        ring_data = ring_out_rdata;
        ring_error = ring_out_error;
        $display("xprop: ring %s node %0d addr %h: error %b, data %h", write ? "write" : "read", node, 8'(addr),
                 ring_error, ring_data);
        return;
      end
    end
    $fatal(1, "xprop: FAIL no ring response from node %0d addr %h", node, 8'(addr));
  endtask

  // A node whose core logic is still leaving reset answers with an error, so try again.
  task automatic ring_settled(int node, int addr, bit write, logic [31:0] wdata);
    ring_error = 1'b1;
    for (int tries = 0; tries < 20 && ring_error; tries++)
      ring_access(node, addr, write, wdata);
    if (ring_error)
      $fatal(1, "xprop: node %0d still answers with an error", node);
  endtask

  // Send an append: the descriptor, then its beats with random gaps and random data. A reset abandons it.
  bit host_abort = 1'b0;

  task automatic append(logic [ZONE_W-1:0] zone, int tag, int sectors);
    int beats;
    beats = (513 * sectors + 3) / 4;
    @(negedge clk);
    host_cmd_valid = 1'b1;
    host_cmd_zone = zone;
    host_cmd_tag = TAG_W'(tag);
    host_cmd_sectors = SECT_W'(sectors);
    @(posedge clk);
    while (host_cmd_ready !== 1'b1 && !host_abort)
      @(posedge clk);
    @(negedge clk);
    host_cmd_valid = 1'b0;
    host_cmd_zone = ZONE_W'($urandom);
    for (int beat = 0; beat < beats; beat++) begin
      while (($urandom % 8) == 0)
        @(negedge clk);
      host_data_tvalid = 1'b1;
      host_data_tlast = beat == beats - 1;
      for (int word = 0; word < DATA_W / 32; word++)
        host_data_tdata[word * 32 +: 32] = $urandom;
      @(posedge clk);
      while (host_data_tready !== 1'b1 && !host_abort)
        @(posedge clk);
      @(negedge clk);
      host_data_tvalid = 1'b0;
      host_data_tlast = 1'b0;
      if (host_abort) begin
        $display("xprop: append tag %0d abandoned after %0d of %0d beats", tag, beat, beats);
        return;
      end
    end
    $display("xprop: append tag %0d of %0d sectors to zone %h sent, %0d beats", tag, sectors, zone, beats);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Wait until a request is answered again after the ring reset.
  task automatic ring_settle();
    repeat (RING_SETTLE_EDGES) @(posedge ring_clk);
  endtask

  // Report each output. A run cut short by the watchdog fails after its report.
  task automatic report_outputs(bit cut_short);
    int misses;
    misses = 0;
    $display("xprop: %0d core cycles checked", cycles_checked);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xprop: %-8s %-18s %6d samples, %0d unknown, %0d high in reset", kinds[index], names[index],
               samples[index], unknown[index], not_low[index]);
      misses += unknown[index] + not_low[index];
      if (samples[index] == 0) begin
        $display("xprop: FAIL %s was never sampled", names[index]);
        misses++;
      end
    end
    if (cut_short)
      $fatal(1, "xprop: FAIL, the run did not finish within %0.0f ns, %0d misses", WATCHDOG_NS, misses);
    if (misses != 0)
      $fatal(1, "xprop: FAIL, %0d misses", misses);
    $display("xprop: PASS, every control output known in every cycle after its reset settled");
  endtask

  initial begin
    #(WATCHDOG_NS * 1ns);
    report_outputs(1'b1);
  end

  // Power on with both resets low for the minimum length, then run traffic and a reset of each kind.
  initial begin
    #(RESET_NS * 1ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xprop: both resets released at %0.1f ns", $realtime);
    ring_settle();
    wait_cycles(100);

    // open a zone on one channel and read the identities
    ring_settled(0, 8'h00, 1'b0, 32'h0);
    ring_settled(CHANNEL + 1, 8'h00, 1'b0, 32'h0);
    ring_settled(0, 8'h03, 1'b1, 32'h155);
    ring_settled(0, 8'h04, 1'b1, 32'(CHANNEL * 4 + SLOT));
    ring_settled(0, 8'h05, 1'b1, 32'(ZONE));
    ring_settled(0, 8'h06, 1'b1, 32'd1000);
    ring_settled(CHANNEL + 1, 8'h04 + SLOT, 1'b1, 32'h0);
    ring_settled(0, 8'h07, 1'b1, 32'd1);

    // an append that fills eight chunks, one to an unknown zone and one of no sectors
    append(ZONE, 1, 4);
    append(24'h77_7777, 2, 1);
    append(ZONE, 3, 0);
    for (int waited = 0; waited < 4000 && bursts_answered < 8; waited++)
      wait_cycles(1);
    $display("xprop: %0d bursts addressed, %0d written, %0d answered, %0d beats", bursts_addressed,
             bursts_written, bursts_answered, beats_written);

    // complete the append with an event for its wordline group
    @(negedge clk);
    pgm_valid = 1'b1;
    pgm_channel = 3'(CHANNEL);
    pgm_slot = 2'(SLOT);
    pgm_unit = UNIT_W'(2);
    @(negedge clk);
    pgm_valid = 1'b0;
    pgm_unit = UNIT_W'($urandom);
    wait_cycles(200);

    // core reset alone, in the middle of an append and its flush
    begin
      int written_before;
      written_before = bursts_written;
      fork
        append(ZONE, 4, 4);
      join_none
      for (int waited = 0; waited < 4000 && bursts_written < written_before + 2; waited++)
        wait_cycles(1);
    end
    @(negedge clk);
    #0.2ns;
    rst_n = 1'b0;
    host_abort = 1'b1;
    $display("xprop: core reset at %0.1f ns, %0d bursts written since power-on", $realtime, bursts_written);
    #(RESET_NS * 1ns);
    rst_n = 1'b1;
    host_abort = 1'b0;
    $display("xprop: core reset released at %0.1f ns", $realtime);
    wait_cycles(100);

    // ring reset alone, with a request on its way
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_node = 4'(CHANNEL + 1);
    ring_in_addr = 8'h01;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    #1.3ns;
    ring_rst_n = 1'b0;
    #(RESET_NS * 1ns);
    ring_rst_n = 1'b1;
    $display("xprop: ring reset released at %0.1f ns", $realtime);
    ring_settle();
    ring_settled(0, 8'h00, 1'b0, 32'h0);
    ring_settled(CHANNEL + 1, 8'h01, 1'b0, 32'h0);

    // both resets together, then traffic again
    @(negedge clk);
    #0.3ns;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(RESET_NS * 1ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xprop: both resets released at %0.1f ns", $realtime);
    ring_settle();
    append(24'h12_3456, 5, 2);
    wait_cycles(200);

    report_outputs(1'b0);
    $finish;
  end

endmodule
