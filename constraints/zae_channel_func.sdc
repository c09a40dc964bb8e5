# Channel partition, functional mode

set clk_period 1000

# Hold scan shift and test mode off in functional operation.
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join [file dirname [info script]] zae_channel_common.tcl]
