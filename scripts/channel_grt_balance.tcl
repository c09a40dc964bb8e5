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
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# Give each leaf buffer with a register over 45 ps of clock slew a twin on the same input, in the middle of its
# registers that lie more than 15 um away, or move it there, with the tree's dummy loads, when all of them do. Sink
# clusters can reach from a channel to the registers north of the next SRAM, and the tree builder put some leaf
# buffers in the channel beside their registers' own, which the route reaches round the SRAM: those registers saw
# up to 300 ps of clock slew on the routes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set far [expr {15 * $dbu}]
set slow_buffers {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {$pin eq "" || [get_property $pin slew_max] <= 45} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    dict set slow_buffers [[$driver getInst] getName] 1
  }
}
global_route -start_incremental
set twins 0
set moved 0
foreach name [dict keys $slow_buffers] {
  set buffer [$block findInst $name]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set net [[$buffer findITerm Y] getNet]
  set feed [[$buffer findITerm A] getNet]
  if {$net eq "NULL" || $feed eq "NULL"} {
    continue
  }
  set near {}
  set distant {}
  set dummies {}
  lassign [$buffer getLocation] bx by
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      lappend dummies [$iterm getInst]
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set near {}
      set distant {}
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $bx) + abs($y - $by) > $far} {
      lappend distant $iterm
    } else {
      lappend near $iterm
    }
  }
  if {![llength $distant]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $distant {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set middle_x [expr {$sum_x / [llength $distant]}]
  set middle_y [expr {$sum_y / [llength $distant]}]
  if {![llength $near]} {
    $buffer setLocation $middle_x $middle_y
    foreach dummy $dummies {
      $dummy setLocation $middle_x $middle_y
    }
    incr moved
    puts [format "balance: %s moved to its %d registers at (%.1f %.1f)" [$buffer getName] [llength $distant] \
      [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
    continue
  }
  set name "clock_leaf_twin_$twins"
  set twin [odb::dbInst_create $block [$buffer getMaster] $name]
  set twin_net [odb::dbNet_create $block "${name}_net"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $twin_net
  foreach iterm $distant {
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation $middle_x $middle_y
  $twin setPlacementStatus PLACED
  incr twins
  puts [format "balance: %s keeps %d registers, its twin %s takes %d at (%.1f %.1f)" [$buffer getName] [llength $near] \
    $name [llength $distant] [expr {$middle_x / double($dbu)}] [expr {$middle_y / double($dbu)}]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "balance: $twins leaf buffers twinned, $moved moved among their registers"
::channel_report grt_twinned

# Delay the early branches again, on the global routes, whose arrivals the detailed route keeps. The tree builder
# joins sinks by straight wires, and branches whose routes detour in the SRAM channels come late. Timing repair in
# the same session then stops with EST-0104, so the database is written for the hold session to read afresh.
source $::env(ZAE_ROOT)/flow/channel/clock_balance.tcl
::channel_balance_clock 50 20 3 1 grt_clock_balance
check_placement -verbose
::channel_report grt_balanced
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
puts "balance: written"
