# Clock balance on the global routes

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(ZAE_ROOT)/flow/channel/report.tcl
source $::env(ZAE_ROOT)/flow/channel/fastroute.tcl
if {![grt::have_routes]} {
  utl::error FLW 952 "balance: 5_1_grt.odb holds no global routes"
}

# parasitics from the stored routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
::channel_report grt_before_balance

# Delay the early branches again, on the global routes, whose arrivals the detailed route keeps. The tree builder
# joins sinks by straight wires, and branches whose routes detour in the SRAM channels come late. Timing repair in
# the same session then stops with EST-0104, so the database is written for the hold session to read afresh.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(ZAE_ROOT)/flow/channel/clock_balance.tcl
::channel_balance_clock 50 20 3 1 grt_clock_balance
check_placement -verbose
::channel_report grt_balanced
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "balance: written"
