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

  // Give the top's own logic the same single stage. Its port registers clear
  // at the edge at which the partitions, which register their reset pin once
  // more, enter reset, and rise no earlier than the partitions leave it.
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync;
  end

  always_ff @(posedge ring_clk) begin
    ring_core_rst_n <= ring_sync;
  end

endmodule
