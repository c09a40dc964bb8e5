# Channel partition on the virus run's phase on channel 0 alone, for the power and ir checks alone. From
# 29,500 to 40,500 ns the partition takes a host beat in every cycle, into one zone whose appends split
# plane pages, and its flush port sends a beat in 10,999 of the 11,000 cycles.
include = ["signoff/zae_channel.toml"]
name = "zae_channel_window"

[power]
from_ns = 29500
to_ns = 40500
