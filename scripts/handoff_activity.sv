// Virus activity dump

`timescale 1ns/1ps

module zae_activity_dump;

  string path;
  real window_from_ns;
  real window_to_ns;
  bit windowed;
  int appends;
  longint channel_beats;
  longint channel_flush_beats;
  longint window_cycles;
  longint window_host_beats;
  int profile_ns;
  int profile_host;
  int profile_beats;
  int profile_flush;
  real stop_ns;

  // Dump the whole engine
  initial begin
    if (!$value$plusargs("activity=%s", path))
      path = "virus.saif";
    if (!$value$plusargs("profile_ns=%d", profile_ns))
      profile_ns = 0;
    windowed = $value$plusargs("from_ns=%f", window_from_ns) && $value$plusargs("to_ns=%f", window_to_ns);
    $dumpfile(path);
    $dumpvars(0, zae_tb.dut);
  end

  // Stop the run early, so that two cut runs give a window's activity by difference
  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("activity: run stopped at %0.1f ns", $realtime);
      $finish;
    end
  end

  // Report each accepted descriptor
  always @(posedge zae_tb.clk) begin
    if (zae_tb.host_cmd_valid && zae_tb.host_cmd_ready) begin
      appends++;
      $display("activity: append %0d zone %06h sectors %0d accepted at %0.1f ns",
               appends, zae_tb.host_cmd_zone, zae_tb.host_cmd_sectors, $realtime);
    end
  end

  // Count channel 0's port beats inside the window
  always @(posedge zae_tb.clk) begin
    if (windowed && $realtime >= window_from_ns && $realtime < window_to_ns) begin
      window_cycles++;
      if (zae_tb.dut.u_channel_0.bc_valid)
        channel_beats++;
      if (zae_tb.dut.u_channel_0.fl_valid)
        channel_flush_beats++;
      if (zae_tb.host_data_tvalid && zae_tb.host_data_tready)
        window_host_beats++;
    end
  end

  // Print the beats of each microsecond
  always @(posedge zae_tb.clk) begin
    if (profile_ns > 0) begin
      profile_host += int'(zae_tb.host_data_tvalid && zae_tb.host_data_tready);
      profile_beats += int'(zae_tb.dut.u_channel_0.bc_valid);
      profile_flush += int'(zae_tb.dut.u_channel_0.fl_valid);
      if (int'($realtime) / profile_ns != int'($realtime - 1.0) / profile_ns) begin
        $display("activity: profile to %0.0f ns, host %0d, channel 0 in %0d, out %0d", $realtime, profile_host,
                 profile_beats, profile_flush);
        profile_host = 0;
        profile_beats = 0;
        profile_flush = 0;
      end
    end
  end

  final begin
    if (windowed)
      $display("activity: window %0.1f to %0.1f ns, %0d cycles, host %0d beats, channel 0 took %0d beats and sent %0d flush beats",
               window_from_ns, window_to_ns, window_cycles, window_host_beats, channel_beats, channel_flush_beats);
  end

endmodule
