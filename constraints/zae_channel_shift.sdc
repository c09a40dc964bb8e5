# Channel partition, scan shift

set clk_period 10000

# Hold scan shift and test mode on while the chains shift at 100 MHz.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] zae_channel_common.tcl]
