// Clock gate cell behaviour

`timescale 1ns/1ps

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic open_state;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK)
      open_state = ENA | SE;
  end

  assign GCLK = CLK & open_state;

endmodule
