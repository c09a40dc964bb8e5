// Four-state reset bench of the partition

module xprop_channel_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import zae_pkg::*;

  localparam real RESET_NS = 80.0;
  localparam real WATCHDOG_NS = 40000.0;
  localparam int CORE_SETTLE_EDGES = 8;
  localparam int RING_SETTLE_EDGES = 6;
  localparam int RING_TIMEOUT = 100;
  localparam int OUTPUTS = 18;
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
  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   bc_valid = 1'b0;
  logic                   bc_finish = 1'b0;
  logic                   bc_first = 1'b0;
  logic                   bc_last = 1'b0;
  logic [1:0]             bc_slot = '0;
  logic [TAG_W-1:0]       bc_tag = '0;
  logic [SECT_W-1:0]      bc_sectors = '0;
  logic [DATA_W-1:0]      bc_data = '0;
  logic                   bc_offline = 1'b0;
  logic                   fl_grant = 1'b0;
  logic                   fl_stall = 1'b0;
  logic                   fl_resp_valid = 1'b0;
  logic [1:0]             fl_resp_slot = '0;
  logic                   fl_resp_error = 1'b0;
  logic                   ev_valid = 1'b0;
  logic [1:0]             ev_slot = '0;
  logic [UNIT_W-1:0]      ev_unit = '0;
  logic                   cpl_ready = 1'b1;
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_resp = 1'b0;
  logic                   ring_in_write = 1'b0;
  logic                   ring_in_error = 1'b0;
  logic [3:0]             ring_in_node = '0;
  logic [7:0]             ring_in_addr = '0;
  logic [31:0]            ring_in_data = '0;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [CHANNEL_CHAINS-1:0] scan_in = '0;

  // outputs
  wire                    bc_stop;
  wire                    fl_req;
  wire [1:0]              fl_req_slot;
  wire [CHUNK_OFF_W-1:0]  fl_req_offset;
  wire                    fl_valid;
  wire                    fl_last;
  wire [DATA_W-1:0]       fl_data;
  wire                    cpl_valid;
  wire [TAG_W-1:0]        cpl_tag;
  wire [WP_W-1:0]         cpl_offset;
  wire [STATUS_W-1:0]     cpl_status;
  wire                    ring_out_valid;
  wire                    ring_out_resp;
  wire                    ring_out_write;
  wire                    ring_out_error;
  wire [3:0]              ring_out_node;
  wire [7:0]              ring_out_addr;
  wire [31:0]             ring_out_data;
  wire [CHANNEL_CHAINS-1:0] scan_out;

  zae_channel dut (.*);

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
    bit ring_valid;
    core_low = !rst_n && core_edges >= CORE_SETTLE_EDGES;
    ring_low = !ring_rst_n && ring_edges >= RING_SETTLE_EDGES;
    ring_valid = ring_known && ring_out_valid === 1'b1;
    if (core_known)
      cycles_checked++;
    sample(0, "bc_stop", "control", core_known, $isunknown(bc_stop), 1'b0, 1'b1);
    sample(1, "fl_req", "control", core_known, $isunknown(fl_req), core_low, fl_req === 1'b0);
    sample(2, "fl_valid", "control", core_known, $isunknown(fl_valid), core_low, fl_valid === 1'b0);
    sample(3, "fl_last", "control", core_known, $isunknown(fl_last), 1'b0, 1'b1);
    sample(4, "cpl_valid", "control", core_known, $isunknown(cpl_valid), core_low, cpl_valid === 1'b0);
    sample(5, "ring_out_valid", "control", ring_known, $isunknown(ring_out_valid), ring_low, ring_out_valid === 1'b0);
    sample(6, "fl_req_slot", "data", core_known && fl_req === 1'b1, $isunknown(fl_req_slot), 1'b0, 1'b1);
    sample(7, "fl_req_offset", "data", core_known && fl_req === 1'b1, $isunknown(fl_req_offset), 1'b0, 1'b1);
    sample(8, "fl_data", "data", core_known && fl_valid === 1'b1, $isunknown(fl_data), 1'b0, 1'b1);
    sample(9, "cpl_tag", "data", core_known && cpl_valid === 1'b1, $isunknown(cpl_tag), 1'b0, 1'b1);
    sample(10, "cpl_offset", "data", core_known && cpl_valid === 1'b1, $isunknown(cpl_offset), 1'b0, 1'b1);
    sample(11, "cpl_status", "data", core_known && cpl_valid === 1'b1, $isunknown(cpl_status), 1'b0, 1'b1);
    sample(12, "ring_out_resp", "data", ring_valid, $isunknown(ring_out_resp), 1'b0, 1'b1);
    sample(13, "ring_out_write", "data", ring_valid, $isunknown(ring_out_write), 1'b0, 1'b1);
    sample(14, "ring_out_error", "data", ring_valid, $isunknown(ring_out_error), 1'b0, 1'b1);
    sample(15, "ring_out_node", "data", ring_valid, $isunknown(ring_out_node), 1'b0, 1'b1);
    sample(16, "ring_out_addr", "data", ring_valid, $isunknown(ring_out_addr), 1'b0, 1'b1);
    sample(17, "ring_out_data", "data", ring_valid, $isunknown(ring_out_data), 1'b0, 1'b1);
  end

  // Flush port: grant each waiting chunk, stall at random and answer each burst a few cycles after its last
  // word. Like the top, it forgets a burst in reset.
  typedef enum int {FLUSH_IDLE, FLUSH_GRANTED, FLUSH_DRAINED, FLUSH_ANSWERED} flush_state_t;
  flush_state_t flush_state = FLUSH_IDLE;
  logic [1:0] flush_slot = '0;
  int flush_wait = 0;
  int bursts_granted = 0;
  int bursts_answered = 0;

  always @(negedge clk) begin
    fl_stall <= rst_n && ($urandom % 8) == 0;
    cpl_ready <= ($urandom % 4) != 0;
    fl_grant <= 1'b0;
    fl_resp_valid <= 1'b0;
    fl_resp_slot <= 2'($urandom);
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      case (flush_state)
        FLUSH_IDLE:
          if (fl_req === 1'b1) begin
            fl_grant <= 1'b1;
            flush_slot <= fl_req_slot;
            bursts_granted <= bursts_granted + 1;
            flush_state <= FLUSH_GRANTED;
          end
        FLUSH_GRANTED:
          if (fl_valid === 1'b1 && fl_last === 1'b1 && !fl_stall) begin
            flush_wait <= 4;
            flush_state <= FLUSH_DRAINED;
          end
        FLUSH_DRAINED:
          if (flush_wait == 0) begin
            fl_resp_valid <= 1'b1;
            fl_resp_slot <= flush_slot;
            bursts_answered <= bursts_answered + 1;
            flush_state <= FLUSH_ANSWERED;
          end else begin
            flush_wait <= flush_wait - 1;
          end
        default:
          flush_state <= FLUSH_IDLE;
      endcase
    end
  end

  // Send one ring request to this partition and wait for its response. Requests go out half a ring cycle from its edges.
  logic [31:0] ring_data;
  bit ring_error;

  task automatic ring_access(int addr, bit write, logic [31:0] wdata);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_node = 4'd0;
    ring_in_addr = 8'(addr);
    ring_in_data = wdata;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = $urandom;
    for (int wait_cycles = 0; wait_cycles < RING_TIMEOUT; wait_cycles++) begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) begin
        ring_data = ring_out_data;
        ring_error = ring_out_error;
        $display("xprop: ring %s addr %h: error %b, data %h", write ? "write" : "read", 8'(addr), ring_error,
                 ring_data);
        return;
      end
    end
    $fatal(1, "xprop: FAIL no ring response from addr %h", 8'(addr));
  endtask

  // The partition answers with an error while its core logic leaves reset, so try again.
  task automatic ring_settled(int addr, bit write, logic [31:0] wdata);
    ring_error = 1'b1;
    for (int tries = 0; tries < 20 && ring_error; tries++)
      ring_access(addr, write, wdata);
    if (ring_error)
      $fatal(1, "xprop: FAIL the partition still answers with an error");
  endtask

  task automatic ring_settle();
    repeat (RING_SETTLE_EDGES) @(posedge ring_clk);
  endtask

  // Broadcast an append, one beat a cycle with random gaps, pausing while the partition signals stop. A
  // reset abandons it.
  bit bc_abort = 1'b0;

  task automatic append(int tag, int sectors);
    int beats;
    beats = (513 * sectors + 3) / 4;
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      while ((bc_stop !== 1'b0 || ($urandom % 8) == 0) && !bc_abort) begin
        bc_valid = 1'b0;
        @(negedge clk);
      end
      if (bc_abort) begin
        bc_valid = 1'b0;
        $display("xprop: append tag %0d abandoned after %0d of %0d beats", tag, beat, beats);
        return;
      end
      bc_valid = 1'b1;
      bc_first = beat == 0;
      bc_last = beat == beats - 1;
      bc_slot = 2'(SLOT);
      bc_tag = TAG_W'(tag);
      bc_sectors = SECT_W'(sectors);
      for (int word = 0; word < DATA_W / 32; word++)
        bc_data[word * 32 +: 32] = $urandom;
    end
    @(negedge clk);
    bc_valid = 1'b0;
    bc_first = 1'b0;
    bc_last = 1'b0;
    $display("xprop: append tag %0d of %0d sectors sent, %0d beats", tag, sectors, beats);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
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

    // read the identity and open a slot
    ring_settled(8'h00, 1'b0, 32'h0);
    ring_settled(8'h04 + SLOT, 1'b1, 32'h0);

    // an append that fills eight chunks, flushed and answered
    append(1, 4);
    for (int waited = 0; waited < 4000 && bursts_answered < 8; waited++)
      wait_cycles(1);
    $display("xprop: %0d bursts granted, %0d answered", bursts_granted, bursts_answered);

    // complete the append with an event for its wordline group
    @(negedge clk);
    ev_valid = 1'b1;
    ev_slot = 2'(SLOT);
    ev_unit = UNIT_W'(2);
    @(negedge clk);
    ev_valid = 1'b0;
    ev_unit = UNIT_W'($urandom);
    wait_cycles(200);

    // core reset alone, in the middle of an append and its flush
    begin
      int granted_before;
      granted_before = bursts_granted;
      fork
        append(2, 4);
      join_none
      for (int waited = 0; waited < 4000 && bursts_granted < granted_before + 2; waited++)
        wait_cycles(1);
    end
    @(negedge clk);
    #0.2ns;
    rst_n = 1'b0;
    bc_abort = 1'b1;
    $display("xprop: core reset at %0.1f ns, %0d bursts granted since power-on", $realtime, bursts_granted);
    #(RESET_NS * 1ns);
    rst_n = 1'b1;
    bc_abort = 1'b0;
    $display("xprop: core reset released at %0.1f ns", $realtime);
    wait_cycles(100);

    // ring reset alone, with a request on its way
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b0;
    ring_in_node = 4'd0;
    ring_in_addr = 8'h01;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    #1.3ns;
    ring_rst_n = 1'b0;
    #(RESET_NS * 1ns);
    ring_rst_n = 1'b1;
    $display("xprop: ring reset released at %0.1f ns", $realtime);
    ring_settle();
    ring_settled(8'h00, 1'b0, 32'h0);
    ring_settled(8'h01, 1'b0, 32'h0);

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
    ring_settled(8'h04 + SLOT, 1'b1, 32'h0);
    append(3, 2);
    wait_cycles(300);

    report_outputs(1'b0);
    $finish;
  end

endmodule
