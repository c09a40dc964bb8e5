# Top constraints, scan shift

set clk_period 10000
set idle_ports functional

# Shift with the scan enable held high
set_case_analysis 1 [get_ports scan_en]
# Test mode is held high through every scan operation
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] zae_top_common.tcl]
