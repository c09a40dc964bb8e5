# Hold repair on the global routes

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(ZAE_ROOT)/flow/channel/report.tcl
if {![grt::have_routes]} {
  utl::error FLW 950 "hold: 5_1_grt.odb holds no global routes"
}

# parasitics from the stored routes
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
::channel_report grt_before_hold

# Repair setup and hold at both corners with the delay cells freed, as after the clock tree.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
repair_timing_helper

# Route the changed nets again. The hold buffers left one M2 gcell over its capacity, which the incremental route
# could not clear in 100 rounds; a full route cleared it but moved the balanced tree to 149 ps of spread. The
# detailed router takes the gcell.
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt
check_placement -verbose

# report and write the stage's database again
estimate_parasitics -global_routing
::channel_report grt
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "grt: setup and hold repaired, [llength [[ord::get_db_block] getInsts]] instances written"
