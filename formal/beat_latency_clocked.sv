// Clocked wrapper for the beat latency proofs

module beat_latency_clocked
  import zae_pkg::*;
#(
  parameter int EXTRA_STAGES = 0,
  parameter bit CHECK_WATCH = 1'b1,
  parameter bit CHECK_EXACT = 1'b1,
  parameter bit CHECK_SCHEDULE = 1'b0,
  parameter bit CHECK_DATA = 1'b0
) (
  input  logic              bc_valid,
  input  logic              bc_finish,
  input  logic              bc_first,
  input  logic              bc_last,
  input  logic [1:0]        bc_slot,
  input  logic [SECT_W-1:0] bc_sectors,
  input  logic [DATA_W-1:0] bc_data,
  input  logic [2:0]        free_chunk,
  input  logic              watch
);

  (* gclk *) logic global_clk;
  logic clk = 1'b0;

  // toggle the design clock at every solver step
  always_ff @(posedge global_clk) begin
    clk <= !clk;
  end

  beat_latency_harness #(
    .EXTRA_STAGES   (EXTRA_STAGES),
    .CHECK_WATCH    (CHECK_WATCH),
    .CHECK_EXACT    (CHECK_EXACT),
    .CHECK_SCHEDULE (CHECK_SCHEDULE),
    .CHECK_DATA     (CHECK_DATA)
  ) u_harness (
    .clk        (clk),
    .bc_valid   (bc_valid),
    .bc_finish  (bc_finish),
    .bc_first   (bc_first),
    .bc_last    (bc_last),
    .bc_slot    (bc_slot),
    .bc_sectors (bc_sectors),
    .bc_data    (bc_data),
    .free_chunk (free_chunk),
    .watch      (watch)
  );

endmodule
