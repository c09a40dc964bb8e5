# Repair of the routed top

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ZAE_ROOT)/scripts/eco_common.tcl
source $::env(ZAE_ROOT)/flow/top/report.tcl
source $::env(ZAE_ROOT)/flow/top/clock_dont_touch.tcl

# Read the routed wires, extracted in a session before, into each corner. The placement estimate comes first, so
# that a net that the repair changes is estimated again from its pins, while every other net keeps its wires. A
# trial reads the global-routed database instead, with its routes' parasitics in place of the extracted ones, and
# writes nothing.
set trial [expr {[info exists ::env(TOP_ECO_TRIAL)] && $::env(TOP_ECO_TRIAL)}]
if {$trial} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  set_propagated_clock [all_clocks]
  source $::env(ZAE_ROOT)/flow/top/fastroute.tcl
  estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt_estimate.spef
  foreach corner $::env(CORNERS) {
    dict set spef $corner $::env(RESULTS_DIR)/5_1_grt_estimate_$corner.spef
  }
} else {
  load_design $::env(TOP_ECO_DB).odb $::env(TOP_ECO_DB).sdc
  set_propagated_clock [all_clocks]
  remove_fillers

  # On the routed database the repair commands build their trees from the stored global routes, and stop
  # (RSZ-0074) where the router's guides of a short net no longer reach all of its pins. The guides are taken off
  # before any command reads them, so that every repair estimates its nets from their pins, and the nets get fresh
  # global routes after the repair. The kept nets get theirs back before the database is written, so that more
  # router passes over the whole top (scripts/top_route_more.tcl) can follow the ECO.
  set cleared 0
  set stored_guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] > 0} {
      dict set stored_guides [$net getName] [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [[$guide getBox] ll] [[$guide getBox] ur]
      }]
      $net clearGuides
      incr cleared
    }
  }
  puts "eco: stored global routes taken off $cleared nets"
  foreach corner $::env(CORNERS) {
    dict set spef $corner $::env(RESULTS_DIR)/$::env(TOP_ECO_DB).spef
  }
}
# The changed clock nets keep the platform's estimate. With the M5 figures of the clock tree stage, the trial's hold
# repair left 4.3 ps of hold missing at FF on the global routes.
estimate_parasitics -placement
dict for {corner file} $spef {
  read_spef -corner $corner $file
}
# Read the flow's constraints afresh on these wires, so that the port budgets count from the routed tree's mean
# arrival, as sign-off's do. The stored constraints keep the budgets of the global route: on the top's routed
# database with the swaps of the stage's first session they read hold -31.0 ps at SS where the fresh ones, like
# sign-off, read +5.1 ps, and the hold repair then changed some 130 cells that sign-off does not ask for.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
::top_report eco_before

# Clock arrival offsets of the port registers from their clock's mean, in ps: {clock {register {corner offset}}}
proc port_offsets {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set ports [::top_port_registers]
  set offsets {}
  foreach clock {clk ring_clk} {
    set sums {}
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner time} $corners {
        if {![dict exists $sums $corner]} {
          dict set sums $corner 0.0
        }
        dict set sums $corner [expr {[dict get $sums $corner] + $time}]
      }
      incr count
    }
    dict for {pin corners} [dict get $latencies $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $ports $inst]} {
        continue
      }
      dict for {corner time} $corners {
        dict set offsets $clock [$inst getName] $corner [expr {($time - [dict get $sums $corner] / $count) * 1e12}]
      }
    }
  }
  return $offsets
}

# The largest offset from the mean, in either direction, over the named registers and every corner
proc worst_offset {offsets clock names} {
  set worst 0
  foreach name $names {
    dict for {corner offset} [dict get $offsets $clock $name] {
      set worst [expr {max($worst, abs($offset))}]
    }
  }
  return $worst
}

proc port_report {stage offsets limit} {
  dict for {clock registers} $offsets {
    foreach corner $::env(CORNERS) {
      set values [lsort -real [lmap name [dict keys $registers] {dict get $registers $name $corner}]]
      set over [llength [lmap value $values {if {abs($value) > $limit} {set value} else continue}]]
      puts [format "eco: %s %s %s port registers %+.1f to %+.1f ps from the mean, %d over %.0f ps" $stage $clock \
        $corner [lindex $values 0] [lindex $values end] $over $limit]
    }
  }
}

# Put a cell of the master in front of the input pins, which share one net, in the middle of their instances
proc insert_delay {master_name iterms name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[eco::middle $iterms $master]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [[[lindex $iterms 0] getNet] getSigType]
  [$inst findITerm A] connect [[lindex $iterms 0] getNet]
  [$inst findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Take an inserted cell out again and give its loads back to its input net
proc remove_delay {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Estimate the changed nets again from their pins, as the repair commands do
proc refresh {nets} {
  foreach net $nets {
    est::estimate_parasitic_net [sta::find_net [$net getName]]
  }
}

# Report the port registers' offsets before the repair
set port_limit 50
set offsets [port_offsets]
port_report eco_before $offsets $port_limit

# Remember the placement, then let the incremental global route follow every change, with the stage's layers and
# capacities
eco::remember
source $::env(ZAE_ROOT)/flow/top/fastroute.tcl
if {$trial} {
  global_route -start_incremental
}

# Run only the repairs that TOP_ECO_REPAIRS names (design, clock, ports, setup, hold), since the router has to find
# room for every changed cell's nets in the crowded spine
set repairs $::env(TOP_ECO_REPAIRS)
puts "eco: repairs $repairs"
if {("clock" in $repairs || "ports" in $repairs) && "design" ni $repairs} {
  utl::error FLW 976 "eco: the clock and port repairs edit the database directly, so they need the design repair first"
}

# Repair slew and capacitance first. This also opens the repair's incremental parasitics: after a direct edit of
# the database ahead of the first repair command, such as a twin, every repair command stops with EST-0104
# (inconsistent parasitics state). Run after any other repair command, repair_design stopped with RSZ-0074 on the
# routed database, though no net had a global route.
if {"design" in $repairs} {
  ::top_clock_dont_touch 1
  repair_design -slew_margin $::env(TOP_ECO_SLEW_MARGIN) -cap_margin $::env(TOP_ECO_SLEW_MARGIN)
  ::top_clock_dont_touch 0
  ::top_report eco_design
}

# Mend each clock buffer whose registers see too much slew. Sign-off judges 60 ps at the typical corner, and the
# worst over the slow and fast corners is above that, so a pin within 60 ps here passes. A buffer with only some
# loads far away gets a twin on the same input in the middle of those loads: the long wire then lies ahead of the
# twin, and its registers hang on a short one.
set clock_target 60
eco::clock_slew_report eco_before $clock_target
lassign {0 0 {}} moved twins mends
if {"clock" in $repairs} {
  lassign [eco::mend_clock_buffers $clock_target [ord::microns_to_dbu 15] clock_twin middle] moved twins mends
  eco::find_touched
  refresh [dict values $::eco::touched]
}

# Put a moved buffer or a twin back beside the old buffer where it takes a port register that was within the
# limit beyond it, as a long wire ahead of the twin delays its registers.
set mended_offsets [port_offsets]
set returned 0
foreach {name place} $mends {
  set inst [$block findInst $name]
  set late {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set load [[$iterm getInst] getName]
    dict for {clock registers} $mended_offsets {
      if {[dict exists $registers $load] && [worst_offset $mended_offsets $clock [list $load]] > $port_limit
          && [worst_offset $offsets $clock [list $load]] <= $port_limit} {
        lappend late $load
      }
    }
  }
  if {[llength $late]} {
    $inst setLocation {*}$place
    puts "eco: $name goes back beside the old buffer, since it took [llength $late] port registers beyond\
 $port_limit ps: $late"
    incr returned
  }
}
if {$returned} {
  eco::find_touched
  refresh [dict values $::eco::touched]
}
eco::clock_slew_report eco_clock $clock_target
::top_report eco_clock

# Delay the clock of port registers that come too early, one cell in front of each group on a clock net. Sign-off
# holds them within 50 ps of the mean at every corner, and a buffer delays twice as much at SS as at FF, so a cell
# stays only where the group then lies within the target at both corners. The cells are tried from the shortest
# delay up, and the search ends once a group comes out too late. The others may not pass the limit, or move further
# out than the half picosecond by which the delayed group shifts the mean.
set port_target 45
set delay_cells {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set offsets [port_offsets]
set groups {}
dict for {clock registers} [expr {"ports" in $repairs ? $offsets : {}}] {
  dict for {name corners} $registers {
    if {[tcl::mathfunc::min {*}[dict values $corners]] < -$port_target} {
      dict lappend groups [list $clock [[[$block findInst $name] findITerm CLK] getNet]] $name
    }
  }
}
set port_delays {}
dict for {key names} $groups {
  lassign $key clock net
  set pins [lmap name $names {[$block findInst $name] findITerm CLK}]
  set before [worst_offset $offsets $clock $names]
  set rest [lmap name [dict keys [dict get $offsets $clock]] {if {$name in $names} continue else {set name}}]
  set rest_before [worst_offset $offsets $clock $rest]
  set kept 0
  foreach cell $delay_cells {
    set inst [insert_delay $cell $pins port_delay_[llength $port_delays]]
    refresh [list $net [[$inst findITerm Y] getNet]]
    set trial_offsets [port_offsets]
    set worst [worst_offset $trial_offsets $clock $names]
    set others [worst_offset $trial_offsets $clock $rest]
    set late 0
    foreach name $names {
      if {[tcl::mathfunc::max {*}[dict values [dict get $trial_offsets $clock $name]]] > $port_target} {
        set late 1
      }
    }
    puts [format "eco: %s in front of %d %s port registers on %s: worst %.1f ps from the mean, %.1f before;\
 the other port registers within %.1f ps, %.1f before" $cell [llength $names] $clock [$net getName] $worst $before \
      $others $rest_before]
    if {$worst <= $port_target && $others <= max($port_limit, $rest_before + 0.5)} {
      lappend port_delays $inst
      set offsets $trial_offsets
      set kept 1
      break
    }
    remove_delay $inst
    refresh [list $net]
    if {$late} {
      break
    }
  }
  if {!$kept} {
    puts "eco: no delay cell puts the $clock port registers on [$net getName] within $port_target ps at every corner;\
 they were left"
  }
}
set offsets [port_offsets]
port_report eco_ports $offsets $port_limit
::top_report eco_ports

# Repair setup and hold with margins. The clock cells and the port delay cells are held, so that the tree keeps its
# balance. Setup repair removes no buffer, as in the global route stage. Hold repair keeps the flow's buffers: with
# the delay cells freed and a margin of 10 ps, it put an HB4xp67 of 139 ps at SS on an input path with 9.2 ps of
# hold at FF, and the path then missed setup by 57 ps on the global routes. Then legalize the new, resized and moved
# cells only, and estimate their nets again where they stand (a trial also routes them on the global grid).
proc repair_round {round} {
  ::top_clock_dont_touch 1
  foreach inst $::port_delays {
    $inst setDoNotTouch 1
  }
  if {"setup" in $::repairs} {
    repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -hold_margin $::env(TOP_ECO_SETUP_MARGIN) \
      -skip_buffer_removal
    ::top_report eco_setup_$round
  }
  if {"hold" in $::repairs} {
    repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -setup_margin $::env(TOP_ECO_HOLD_MARGIN)
    ::top_report eco_hold_$round
  }
  ::top_clock_dont_touch 0
  foreach inst $::port_delays {
    $inst setDoNotTouch 0
  }

  # Note where the repair put its cells, to report how far legalization moves them
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![eco::unchanged $inst]} {
      dict set places $inst [$inst getLocation]
    }
  }
  eco::legalize
  set far 0
  set farthest {0 ""}
  dict for {inst place} $places {
    lassign $place x y
    lassign [$inst getLocation] legal_x legal_y
    set distance [ord::dbu_to_microns [expr {abs($legal_x - $x) + abs($legal_y - $y)}]]
    if {$distance > 5} {
      incr far
    }
    if {$distance > [lindex $farthest 0]} {
      set farthest [list $distance [$inst getName]]
    }
  }
  puts [format "eco: legalization moved %d of %d new or changed cells more than 5 um, the farthest %.1f um (%s)" \
    $far [dict size $places] {*}$farthest]
  if {$::trial} {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
  }
  eco::find_touched
  refresh [dict values $::eco::touched]
  ::top_report eco_legal_$round
}

# Repeat the repair while the legal places miss setup or hold, at most three rounds
set round 1
repair_round $round
while {$round < 3} {
  set worst 0
  foreach corner $::env(CORNERS) {
    if {"setup" in $repairs} {
      set worst [expr {min($worst, [sta::worst_slack -corner $corner -max])}]
    }
    if {"hold" in $repairs} {
      set worst [expr {min($worst, [sta::worst_slack -corner $corner -min])}]
    }
  }
  if {$worst >= 0} {
    break
  }
  if {$trial} {
    global_route -start_incremental
  }
  repair_round [incr round]
}

# The trial ends with a report on the global routes of every net
if {$trial} {
  estimate_parasitics -global_routing
}
::top_report eco_estimate
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1
eco::clock_slew_report eco_estimate $clock_target
port_report eco_estimate [port_offsets] $port_limit
if {$trial} {
  puts "eco: trial done"
  exit
}

# Find the nets of every new, moved or resized instance, and those whose pins changed, and add the signal nets whose
# wires on M1 to M3 pass near a pin of a changed instance
set changed [eco::find_touched]
eco::add_neighbours $::env(TOP_ECO_WINDOW)

# Global routes for the touched nets, with the stage's layers and capacities. The global router skips every net
# that has wires, so the touched nets lose theirs first; the detailed router then routes only those, with every
# other net held as fixed shapes. The kept nets are held only after the global route, which counts their wires
# against its capacities while they are ordinary nets and not once they are special.
if {[dict size $::eco::touched] > 0} {
  dict for {name net} $::eco::touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt -verbose
}

# Route only when the repair changed a net. A repair that changed nothing keeps the routed database as it is.
if {[dict size $::eco::touched] == 0} {
  puts "eco: no net changed, so nothing is routed again"
} else {
  set kept [eco::hold_kept_nets]
  puts "eco: $changed instances new, moved or resized, $moved clock buffers moved and $twins twinned,\
 [llength $port_delays] port delay cells; [dict size $::eco::touched] nets routed again, $kept kept"
  eco::route $::env(TOP_ECO_ROUTE_CORES) $::env(DETAILED_ROUTE_END_ITERATION) $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    5_4_eco_route
}

# Give the kept nets their stored global routes back
if {!$trial} {
  set restored 0
  dict for {name guides} $stored_guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getGuides]] > 0} {
      continue
    }
    foreach guide $guides {
      lassign $guide layer via_layer ll ur
      set box [odb::Rect]
      $box init {*}$ll {*}$ur
      odb::dbGuide_create $net $layer $via_layer $box 0
    }
    incr restored
  }
  puts "eco: stored global routes given back to $restored kept nets"
}

# Fill and write the stage's database and constraints. The new cells' supplies are connected only here, since
# global_connect on a design with parasitics from a SPEF file makes every later repair command stop with EST-0104.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

# Report on the new wires. The extraction comes after the database is written, since it rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
::top_report eco
eco::clock_slew_report eco $clock_target
port_report eco [port_offsets] $port_limit
puts "eco: done"
