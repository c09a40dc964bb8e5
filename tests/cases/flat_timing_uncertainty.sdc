# Setup uncertainty wider than the clock period

# Leave every clk path 100 ps short, so that the functional session must fail setup.
set_clock_uncertainty -setup 1100 [get_clocks clk]
