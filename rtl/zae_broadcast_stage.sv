// Broadcast column stage

module zae_broadcast_stage
  import zae_pkg::*;
#(
  parameter int COLUMN = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // bus from the west
  input  logic [CHANNELS-1:0]   in_valid,
  input  logic                  in_finish,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [1:0]            in_slot,
  input  logic [TAG_W-1:0]      in_tag,
  input  logic [SECT_W-1:0]     in_sectors,
  input  logic [DATA_W-1:0]     in_data,

  // bus to the east
  output logic [CHANNELS-1:0]   out_valid,
  output logic                  out_finish,
  output logic                  out_first,
  output logic                  out_last,
  output logic [1:0]            out_slot,
  output logic [TAG_W-1:0]      out_tag,
  output logic [SECT_W-1:0]     out_sectors,
  output logic [DATA_W-1:0]     out_data,

  // offline levels and stop levels
  input  logic [CHANNELS-1:0]   offline,
  output logic [1:0]            column_offline,
  input  logic [1:0]            column_stop,
  output logic [1:0]            stop_q
);

  localparam int ROW = CHANNELS / 2;

  logic [CHANNELS-1:0] reach;
  logic                load;
  logic                gated_clk;

  // channels in this column and east of it
  always_comb begin
    for (int c = 0; c < CHANNELS; c++)
      reach[c] = ((c % ROW) >= COLUMN);
  end

  // keep only the valids that are still to be delivered
  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= '0;
    else
      out_valid <= in_valid & reach;
  end

  // Gate the bus register so that it loads only for an operation addressed
  // to this column or one further east.
  assign load = |(in_valid & reach);

  zae_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_finish <= in_finish;
    out_first <= in_first;
    out_last <= in_last;
    out_slot <= in_slot;
    out_tag <= in_tag;
    out_sectors <= in_sectors;
    out_data <= in_data;
  end

  // register the column's offline and stop levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_offline <= '0;
      stop_q <= '0;
    end else begin
      column_offline <= {offline[COLUMN + ROW], offline[COLUMN]};
      stop_q <= column_stop;
    end
  end

endmodule
