# Top on the virus run's phase on channel 0 alone, for the power and ir checks alone. From 29,500 to
# 40,500 ns partition 0 takes a host beat in every cycle and flushes at full rate. Every partition copy
# counts with that window's power from signoff/zae_channel_window.toml (37.87 mW), although only u_channel_0
# draws it and the other seven stand idle, so the figure bounds the top's drop with that partition busy.
include = ["signoff/zae_top.toml"]
name = "zae_top_window"

[power]
from_ns = 29500
to_ns = 40500
macro_mw.zae_channel = 37.8726
