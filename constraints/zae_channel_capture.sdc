# Channel partition, scan capture

set clk_period 1000

# Hold test mode on and scan shift off while the clocks capture at their functional rates.
set_case_analysis 1 [get_ports test_mode]

# Capture takes the functional path of every scan flop.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] zae_channel_common.tcl]
