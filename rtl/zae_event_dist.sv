// Event distributor

module zae_event_dist
  import zae_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // north port
  input  logic                         pgm_valid,
  input  logic [2:0]                   pgm_channel,
  input  logic [1:0]                   pgm_slot,
  input  logic [UNIT_W-1:0]            pgm_unit,

  // to the partitions, one register set per column
  output logic [CHANNELS-1:0]          ev_valid,
  output logic [3:0][1:0]              ev_slot,
  output logic [3:0][UNIT_W-1:0]       ev_unit
);

  localparam int ROW = CHANNELS / 2;

  logic              port_valid;
  logic [2:0]        port_channel;
  logic [1:0]        port_slot;
  logic [UNIT_W-1:0] port_unit;

  // north port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= pgm_valid;
  end

  always_ff @(posedge clk) begin
    port_channel <= pgm_channel;
    port_slot <= pgm_slot;
    port_unit <= pgm_unit;
  end

  // column registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++)
        ev_valid[c] <= port_valid && (port_channel == 3'(c));
    end
  end

  // load a column's fields only for its own events
  always_ff @(posedge clk) begin
    for (int k = 0; k < ROW; k++) begin
      if (port_valid && port_channel[1:0] == 2'(k)) begin
        ev_slot[k] <= port_slot;
        ev_unit[k] <= port_unit;
      end
    end
  end

endmodule
