// Clocked wrapper for the proofs that need the gated data registers

module flush_reader_clocked
  import zae_pkg::*;
#(
  parameter int BUFFER_DEPTH = 4,
  parameter int BAND = 4
) (
  input  logic                   write_next,
  input  logic                   write_bank,
  input  logic [7:0]             write_word,
  input  logic [DATA_W-1:0]      write_data,
  input  logic                   take_try,
  input  logic                   push_try,
  input  logic [2:0]             push_chunk,
  input  logic [6:0]             push_words,
  input  logic [1:0]             push_slot,
  input  logic [CHUNK_OFF_W-1:0] push_offset,
  input  logic                   grant_try,
  input  logic                   stall,
  input  logic                   resp_try,
  input  logic [1:0]             resp_slot,
  input  logic                   resp_error
);

  (* gclk *) logic global_clk;
  logic clk = 1'b0;

  // toggle the design clock at every solver step
  always_ff @(posedge global_clk) begin
    clk <= !clk;
  end

  flush_reader_harness #(
    .BUFFER_DEPTH (BUFFER_DEPTH),
    .BAND         (BAND),
    .CHECK_BEATS  (1'b1),
    .CHECK_DATA   (1'b1)
  ) u_harness (
    .clk         (clk),
    .write_next  (write_next),
    .write_bank  (write_bank),
    .write_word  (write_word),
    .write_data  (write_data),
    .take_try    (take_try),
    .push_try    (push_try),
    .push_chunk  (push_chunk),
    .push_words  (push_words),
    .push_slot   (push_slot),
    .push_offset (push_offset),
    .grant_try   (grant_try),
    .stall       (stall),
    .resp_try    (resp_try),
    .resp_slot   (resp_slot),
    .resp_error  (resp_error)
  );

endmodule
