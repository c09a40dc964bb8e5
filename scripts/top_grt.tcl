# Global route of the top

source $::env(SCRIPTS_DIR)/load.tcl
set trunk_held [expr { [info exists ::env(TOP_TRUNK)] && $::env(TOP_TRUNK) }]
if { $trunk_held } {
  load_design 4_trunk.odb 4_trunk.sdc
} else {
  load_design 4_cts.odb 4_cts.sdc
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ZAE_ROOT)/flow/top/fastroute.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Fix the cells of the straight trunk (scripts/top_trunk.tcl) in place, so
# that its wires keep their pins
set trunk {}
if { $trunk_held } {
  source $::env(ZAE_ROOT)/flow/top/trunk_hold.tcl
  set trunk [::trunk_nets]
  puts "grt: trunk of [llength $trunk] nets, [::trunk_fix_cells $trunk] cells fixed in place"
}

# Thin the grid's via stacks in the spine's crowded stretch, now that the clock trunk's buffers stand
source $::env(ZAE_ROOT)/flow/top/thin_stacks.tcl
if {[llength $::env(TOP_THIN_SPAN)] == 2} {
  puts "grt: thin: [top_thin_stacks {*}$::env(TOP_THIN_SPAN)]"
}
puts "grt: pin stacks: [top_clear_pin_stacks $::env(TOP_PIN_STACK_REACH)]"

# Buffer every output port that timing repair left driven straight from its
# logic, such as the last flop of a scan chain, and put the buffer at the pin.
# Tie cells drive the constant ones alone.
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {$driver eq "" || [string match BUF* $driver] || [string match TIE* $driver]} {
    continue
  }
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 1000)}]
  insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name port_buffer_$buffered \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  puts "grt: buffered [$bterm getName], driven by $driver"
  incr buffered
}
puts "grt: $buffered output ports buffered"

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

# Take the clock tree's spacing rule off its root nets. With overflow left after the last extra iteration, the
# router drops the rule on one congested net and starts all iterations again, which left 4,510 overflowed edges
# where the first pass had reached 52.
set count 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "grt: spacing rule taken off $count clock nets"

# pin access and the route, with the trunk held
pin_access
if { $trunk_held } {
  puts "grt: trunk held as fixed shapes, [::trunk_hold $trunk] obstructions"
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(TOP_GRT_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
if { $trunk_held } {
  ::trunk_parasitics
}

# Read the constraints again, so that the port budgets count from the mean
# arrival on the global route's parasitics. The stored constraints name the
# register that was nearest the mean after the tree, and on the global route
# it lay 76 ps after the mean at SS.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
source $::env(ZAE_ROOT)/flow/top/report.tcl

# With TOP_GRT_BALANCE at 1, balance the clock groups again on the global
# routes. The router detours the trunk and the tap nets round the spine's
# crowded rows, which the placement estimate that the tree stage balanced on
# does not see: on one global route the four taps lay 75 ps apart at SS.
# Repair then stops with EST-0104 on the state that the balance's incremental
# routes leave, unless the wires are estimated from placement and from the
# routes again.
if {[info exists ::env(TOP_GRT_BALANCE)] && $::env(TOP_GRT_BALANCE)} {
  ::top_report grt_before_balance
  set ::balance_on_routes 1
  set ::balance_prefix route_balance
  set ::balance_trim $trunk_held
  source $::env(ZAE_ROOT)/flow/top/clock_balance.tcl
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  if { $trunk_held } {
    ::trunk_parasitics
  }
  read_sdc $::env(TOP_FLOW_SDC)
}
::top_report grt_before_repair

# Repair slew and capacitance, then setup and hold at both corners, on the
# global route's parasitics, and route the changed nets again. Timing repair
# removes no buffer here, since removal on a critical path had taken the
# buffers of two output ports away. The clock cells are held, so that the
# tree keeps its balance, and the delay cells are free for hold alone.
source $::env(ZAE_ROOT)/flow/top/clock_dont_touch.tcl
::top_clock_dont_touch 1
set trunk_kept [expr { $trunk_held ? [dict keys $::trunk_frozen] : {} }]
if { [llength $trunk_kept] } {
  set_dont_touch [get_nets -quiet $trunk_kept]
}
set ::env(SETUP_SLACK_MARGIN) $::env(TOP_GRT_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(TOP_GRT_HOLD_MARGIN)
puts "grt: repair margins: slew $::env(SLEW_MARGIN)%, capacitance $::env(CAP_MARGIN)%, setup $::env(SETUP_SLACK_MARGIN) ps, hold $::env(HOLD_SLACK_MARGIN) ps"
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
if { $trunk_held } {
  ::trunk_parasitics
}
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup
set delay_cells [get_lib_cells [lmap name $::env(TOP_HOLD_DELAY_CELLS) { format "*/%s_ASAP7_75t_*" $name }]]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 50
set_dont_use $delay_cells
::top_clock_dont_touch 0
if { [llength $trunk_kept] } {
  unset_dont_touch [get_nets -quiet $trunk_kept]
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
if { $trunk_held } {
  ::trunk_parasitics
}

# Recover the setup that the last incremental route took by threshold swaps, which keep every outline and wire. In
# a trial on the partition's global-route view, two endpoints of the host ingress fell from +25 to
# -17 ps in that route, and 12 swaps took them back to +14 ps.
::top_clock_dont_touch 1
if { [llength $trunk_kept] } {
  set_dont_touch [get_nets -quiet $trunk_kept]
}
repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_buffer_removal \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN)
::top_clock_dont_touch 0
if { [llength $trunk_kept] } {
  unset_dont_touch [get_nets -quiet $trunk_kept]
}
source $::env(ZAE_ROOT)/flow/top/global_route.tcl

# Give the held trunk its wires back, and check that each net kept its wire
# whole and on all its pins
if { $trunk_held } {
  ::trunk_thaw_all
}
set broken 0
foreach net $trunk {
  if { [$net getWire] == "NULL" } {
    puts "grt: trunk [$net getName] was given up to the global router"
    continue
  }
  lassign [::trunk_check_net $net] missing pieces
  puts [format "grt: trunk %s wire %s, %d pieces, pins not reached: %s" [$net getName] [::trunk_layer_lengths $net] \
    $pieces [expr { [llength $missing] ? $missing : "none" }]]
  if { [llength $missing] || $pieces != 1 } {
    incr broken
  }
}
if { $broken } {
  utl::error FLW 985 "grt: $broken trunk nets kept a wire that is broken or misses a pin"
}

# guides and the stage's database
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "grt: done"
