# Top constraints, scan capture

set clk_period 1000
set idle_ports scan

# Capture at the functional rate with the scan enable low
set_case_analysis 0 [get_ports scan_en]
# Test mode is held high through every scan operation
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] zae_top_common.tcl]
