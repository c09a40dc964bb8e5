// Scan pattern source and sink

module scan_shifter #(
  parameter int CHAINS = 6,
  parameter int MAX_CYCLES = 16384
) (
  output logic              test_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  string pattern_file;
  string trace_file;
  int cycles;
  int trace;

  initial begin
    test_clk = 1'b0;
    scan_in = '0;

    // read the run's settings
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan: +pattern, +trace and +cycles are required");
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "scan: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "scan: cannot write %s", trace_file);

    // Sample the outputs after each shift edge, then present the next bit. The
    // clock runs at 100 MHz, and the inputs change half a period from its edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fwrite(trace, "%b\n", scan_out);
      scan_in = pattern[cycle];
      #5ns test_clk = 1'b1;
      #5ns test_clk = 1'b0;
      if (cycle % 1000 == 999)
        $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
    end
    $fwrite(trace, "%b\n", scan_out);
    $fclose(trace);
    $finish;
  end

endmodule
