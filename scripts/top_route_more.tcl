# More detailed router passes on a routed top database
#
# The router's search and repair works on the markers that a route has left. This session reads a routed database,
# thins the grid's via stacks in TOP_THIN_SPAN as the global route stage now does (flow/top/thin_stacks.tcl; a
# database that is thinned already loses nothing more), and runs TOP_ROUTE_MORE_ITERATIONS passes over the old
# wires. A pin that finds no access point beside the old wires stops the router (DRT-1231), and so does a net that
# a pass leaves broken (DRT-0206): that net's wires are taken off, so that it is routed again on its stored global
# route, and the route starts again. The grid's stack vias are then rebuilt on the routing tracks.

source $::env(SCRIPTS_DIR)/load.tcl
set stem [expr {[info exists ::env(TOP_ROUTE_MORE_DB)] ? $::env(TOP_ROUTE_MORE_DB) : "5_2_route"}]
set drc_report $::env(REPORTS_DIR)/[expr {$stem eq "5_2_route" ? "5_route" : $stem}]_drc.rpt
load_design $stem.odb [expr {$stem eq "5_2_route" ? "5_1_grt.sdc" : "$stem.sdc"}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

source $::env(ZAE_ROOT)/flow/top/thin_stacks.tcl
if {[llength $::env(TOP_THIN_SPAN)] == 2} {
  puts "more: thin: [top_thin_stacks {*}$::env(TOP_THIN_SPAN)]"
}

source $::env(ZAE_ROOT)/flow/top/route_hold.tcl
set_thread_count $::env(NUM_CORES)
for {set attempt 1} {1} {incr attempt} {
  set log $::env(LOG_DIR)/${stem}_more_$attempt.log
  utl::teeFileBegin $log
  set failed [catch {
    detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_more.log \
      -droute_end_iter $::env(TOP_ROUTE_MORE_ITERATIONS) -verbose 1 -drc_report_iter_step 1
  } message]
  utl::teeFileEnd
  if {!$failed} {
    break
  }
  set handle [open $log]
  set text [read $handle]
  close $handle
  set nets {}
  foreach {line name} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 981 "more: the router names a pin $name that the database does not hold"
    }
    lappend nets [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  }
  # A net that a pass left broken stops the router after its passes (DRT-0206)
  foreach {line name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
    lappend nets [$block findNet $name]
  }
  if {[llength $nets] == 0 || $attempt >= 8} {
    utl::error FLW 980 "more: the router stopped in attempt $attempt: $message"
  }
  foreach net $nets {
    if {$net eq "NULL"} {
      utl::error FLW 983 "more: the router names a net that the database does not hold"
    }
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 982 "more: [$net getName] has no stored global route to be routed again on"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "more: attempt $attempt stopped at [$net getName], which is routed again"
  }
}

set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
source $::env(ZAE_ROOT)/flow/top/route_thaw.tcl

# Rebuild the grid's stack vias on the routing tracks, as the grid stage now builds them, keeping clear of the wires
source $::env(ZAE_ROOT)/flow/top/grid_vias.tcl
orfs_write_db $::env(RESULTS_DIR)/$stem.odb
puts "more: done in $attempt attempts, $violations violations left"
