// Broadcast ingress

module zae_ingress
  import zae_pkg::*;
(
  input  logic              clk,
  input  logic              core_rst_n,
  input  logic              scan_en,

  // broadcast pins
  input  logic              bc_valid,
  input  logic              bc_finish,
  input  logic              bc_first,
  input  logic              bc_last,
  input  logic [1:0]        bc_slot,
  input  logic [TAG_W-1:0]  bc_tag,
  input  logic [SECT_W-1:0] bc_sectors,
  input  logic [DATA_W-1:0] bc_data,
  input  logic              bc_offline,

  // registered operation
  output logic              in_valid,
  output logic              in_finish,
  output logic              in_first,
  output logic              in_last,
  output logic [1:0]        in_slot,
  output logic [TAG_W-1:0]  in_tag,
  output logic [SECT_W-1:0] in_sectors,
  output logic [DATA_W-1:0] in_data,
  output logic [2:0]        in_lanes,
  output logic              offline
);

  logic       data_clk;
  logic       descriptor_enable;
  logic       descriptor_clk;
  logic [1:0] tail_lanes;

  // register the operation at the port
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
      in_finish <= 1'b0;
      in_first <= 1'b0;
      in_last <= 1'b0;
      in_slot <= 2'd0;
      offline <= 1'b0;
    end else begin
      in_valid <= bc_valid;
      in_finish <= bc_finish;
      in_first <= bc_first;
      in_last <= bc_last;
      in_slot <= bc_slot;
      offline <= bc_offline;
    end
  end

  // load the data only for this channel's operations
  zae_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (bc_valid),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    in_data <= bc_data;
  end

  // load the descriptor on the first beat
  assign descriptor_enable = bc_valid & bc_first;

  zae_clock_gate u_descriptor_gate (
    .clk       (clk),
    .enable    (descriptor_enable),
    .scan_en   (scan_en),
    .gated_clk (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    in_tag <= bc_tag;
    in_sectors <= bc_sectors;
  end

  // keep the lane count of the append's last beat
  // Appends to one channel are never interleaved beat by beat, so one
  // register serves the append that is streaming.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tail_lanes <= 2'd0;
    end else if (in_valid && in_first && !in_finish) begin
      tail_lanes <= in_sectors[1:0];
    end
  end

  // count the lanes of this beat
  assign in_lanes = in_last ? {tail_lanes == 2'd0, tail_lanes} : 3'd4;

endmodule
