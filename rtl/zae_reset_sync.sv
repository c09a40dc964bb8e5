// Reset synchronizers

module zae_reset_sync (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       core_rst_n,
  output logic [3:0] column_rst_n,
  output logic       ring_core_rst_n,
  output logic [3:0] column_ring_rst_n
);

  logic core_sync;
  logic ring_sync;
  logic core_stage;
  logic ring_stage;

  // synchronize each reset in its own domain
  zae_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync)
  );

  zae_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_sync)
  );

  // column stage to the partitions
  always_ff @(posedge clk) begin
    column_rst_n <= {4{core_sync}};
  end

  always_ff @(posedge ring_clk) begin
    column_ring_rst_n <= {4{ring_sync}};
  end

  // Delay the top's own reset by two stages. A partition registers its reset
  // pin once more, so the top and the partitions leave reset at the same edge
  // and no port of the top accepts a transfer before the partitions can.
  always_ff @(posedge clk) begin
    core_stage <= core_sync;
    core_rst_n <= core_stage;
  end

  always_ff @(posedge ring_clk) begin
    ring_stage <= ring_sync;
    ring_core_rst_n <= ring_stage;
  end

endmodule
