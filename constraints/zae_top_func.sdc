# Top constraints, functional mode

set clk_period 1000
set idle_ports scan

# Hold scan and test mode off, as in normal operation
set_case_analysis 0 [get_ports scan_en]
# Functional mode runs with test_mode low
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] zae_top_common.tcl]
