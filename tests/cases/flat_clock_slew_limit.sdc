# Clock slew limit far below any tree

# Hold every clock pin under 10 ps, which no buffer in the library meets.
set_max_transition 10 -clock_path [get_clocks {clk ring_clk}]
