# Global route of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ZAE_ROOT)/flow/top/fastroute.tcl

# Take the clock tree's spacing rule off its root nets. With overflow left after the last extra iteration, the
# router drops the rule on one congested net and starts all iterations again, which left 4,510 overflowed edges
# where the first pass had reached 52. Then no incremental route follows, since it stops on any overflow.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "grt: spacing rule taken off $count clock nets"

# pin access and the route
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(TOP_GRT_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(ZAE_ROOT)/flow/top/global_route.tcl

# guides and the stage's database
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "grt: done"
