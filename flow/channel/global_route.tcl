# After global routing

source $::env(ZAE_ROOT)/flow/channel/report.tcl

# clock arrivals and slack on the global routes before any repair
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
::channel_report grt_unrepaired

# Repair slew, capacitance and setup on the global routes, and route the changed nets again. The stage's own repair
# is skipped, since its hold repair crashed in the detailed router's pin access, which the stage starts before
# routing: the router follows each buffer that hold repair tries and takes back. Hold is repaired in a session of
# its own after this stage, with setup again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
::channel_report grt_setup
