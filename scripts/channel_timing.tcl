# Placed timing of a level in one mode

set mode $::env(CHANNEL_TIMING_MODE)
set level zae_channel
if { [info exists ::env(CHANNEL_TIMING_LEVEL)] } {
  set level $::env(CHANNEL_TIMING_LEVEL)
}
set reports $::env(CHANNEL_TIMING_REPORTS)
file mkdir $reports

# design, constraints and placement parasitics at the slow corner
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHANNEL_TIMING_DB)
read_sdc $::env(ZAE_ROOT)/constraints/${level}_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# summary line and the worst paths
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set failing [sta::endpoint_violation_count max]
set summary [format "timing: %s setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints; hold WNS %.1f ps with ideal clocks" \
  $mode [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] $failing [sta::time_sta_ui $hold_wns]]
puts $summary
set handle [open $reports/timing_placed_$mode.txt w]
puts $handle $summary
close $handle
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew input_pins} \
  -digits 1 >> $reports/timing_placed_$mode.txt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/timing_placed_$mode.txt
