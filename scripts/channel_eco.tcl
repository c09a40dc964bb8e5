# Repair of the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(ZAE_ROOT)/flow/channel/report.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the routed wires, extracted in a session before, into each corner. The placement estimate comes first, so
# that a net that the repair changes is estimated again from its pins, while every other net keeps its extracted
# wires.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
::channel_report eco_before

# Clock pins of registers and clock gates whose slew, the worst over the corners, is over the limit
proc clock_pins_over {limit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin ne "" && [get_property $pin slew_max] > $limit} {
      lappend found [$inst findITerm CLK]
    }
  }
  return $found
}

# Report the worst clock-pin slew and how many pins are over the target
proc clock_slew_report {stage limit} {
  set worst 0
  set over 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF|DLL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/CLK"]
    if {$pin eq ""} {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "%s: worst clock-pin slew %.1f ps, %d pins over %.0f ps" $stage $worst $over $limit]
}

# Remember every instance's place and master and every net's pins, to find the nets that the repair touches
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# The incremental global route follows every change from here on, with the stage's layers and capacities.
source $::env(ZAE_ROOT)/flow/channel/fastroute.tcl
global_route -start_incremental

# Buffer a scan output that its chain's last flop drives straight. The clock tree stage buffers them already, and
# this catches a database from before that.
set buffered 0
foreach port [lsort [lmap term [$block getBTerms] {$term getName}]] {
  if {![string match scan_out* $port]} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name scan_out_buffer
  incr buffered
}
puts "eco: $buffered scan outputs buffered"

# Mend each clock buffer whose registers see too much slew. Sign-off judges clock slew at the typical corner; the
# worst over the loaded corners is at least that, and the target leaves margin. A buffer whose loads all lie far
# from it moves into their middle. A buffer with only some loads far away gets a twin beside it, on the same input,
# that drives those: an SRAM's clock pin at the end of a long wire then no longer slows the registers, and neither
# branch gains a stage.
set clock_target 50
set far [ord::microns_to_dbu 15]
clock_slew_report eco_before $clock_target
set drivers [dict create]
foreach pin [clock_pins_over $clock_target] {
  set net [$pin getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [[$iterm getInst] getName] [$net getName]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved 0
set twins 0
dict for {name net_name} $drivers {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    puts "eco: clock driver $name ([$master getName]) is no buffer and was left"
    continue
  }

  # sort the loads by their distance from the buffer
  lassign [centre $inst] x y
  set near {}
  set distant {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [centre [$iterm getInst]] load_x load_y
    if {abs($load_x - $x) + abs($load_y - $y) > $far} {
      lappend distant $iterm
    } else {
      lappend near $iterm
    }
  }

  if {[llength $distant] == 0} {
    puts "eco: clock buffer $name has all its loads within [ord::dbu_to_microns $far] um and was left"
  } elseif {[llength $near] == 0} {
    # move the buffer into the middle of its loads
    set xs {}
    set ys {}
    foreach iterm $distant {
      lassign [centre [$iterm getInst]] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
    set new_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2}]
    set new_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$master getHeight] / 2}]
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $new_x $new_y
    puts [format "eco: clock buffer %s moved from (%.2f, %.2f) to (%.2f, %.2f), the middle of its %d loads" $name \
      [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $new_x] \
      [ord::dbu_to_microns $new_y] [llength $distant]]
    incr moved
  } else {
    # give the distant loads a twin of the buffer on the same input
    set twin_name clock_twin_$twins
    set twin [odb::dbInst_create $block $master $twin_name]
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${twin_name}_clk]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect [[$inst findITerm A] getNet]
    [$twin findITerm Y] connect $twin_net
    foreach iterm $distant {
      $iterm disconnect
      $iterm connect $twin_net
    }
    puts "eco: clock buffer $name keeps [llength $near] loads, its twin $twin_name drives the [llength $distant]\
 beyond [ord::dbu_to_microns $far] um: [lmap iterm $distant {$iterm getName}]"
    incr twins
  }
}

# Repair slew and capacitance, then setup with a margin, then hold with the delay cells freed. Each repair runs
# only when CHANNEL_ECO_REPAIRS names it, since every changed net costs the router a pass over the whole block.
set_dont_use $::env(DONT_USE_CELLS)
set repairs $::env(CHANNEL_ECO_REPAIRS)
puts "eco: repairs $repairs"
if {"slew" in $repairs} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin 10 -hold_margin 5
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin 5 -setup_margin 5
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
clock_slew_report eco_estimate $clock_target

# Legalize the new, resized and moved cells only: the others are locked meanwhile.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Find the nets of every new, moved or resized instance
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Add the nets whose pins changed, such as the input net of a removed buffer
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}

# Route again, with their guides, the signal nets whose wires on M1 to M3 pass within the window of a touched net's
# pin. The router could not clear the spacing between its new wires and the kept ones round a new or resized cell:
# after four iterations, 624 violations on M1 and M2 stood as after the first.
set window [ord::microns_to_dbu $::env(CHANNEL_ECO_WINDOW)]
set bin [ord::microns_to_dbu 5]
set bins [dict create]
set windows 0
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set area [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    lassign $area x1 y1 x2 y2
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        dict lappend bins $bx,$by $area
      }
    }
    incr windows
  }
}

proc in_window {x1 y1 x2 y2} {
  for {set bx [expr {$x1 / $::bin}]} {$bx <= $x2 / $::bin} {incr bx} {
    for {set by [expr {$y1 / $::bin}]} {$by <= $y2 / $::bin} {incr by} {
      if {![dict exists $::bins $bx,$by]} {
        continue
      }
      foreach area [dict get $::bins $bx,$by] {
        lassign $area a b c d
        if {$x2 >= $a && $x1 <= $c && $y2 >= $b && $y1 <= $d} {
          return 1
        }
      }
    }
  }
  return 0
}

set low_layers {M1 M2 M3}
set neighbours 0
set reach [expr {$window + $bin}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$net getTermBBox]
  if {![in_window [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
      [expr {[$box yMax] + $reach}]]} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set near 0
  while {!$near && [$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[[$piece cget -layer] getName] in $low_layers
          && [in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        set near 1
        break
      }
    }
  }
  if {$near} {
    odb::dbWire_destroy $wire
    dict set touched [$net getName] $net
    incr neighbours
  }
}
puts "eco: $neighbours neighbouring nets within [ord::dbu_to_microns $window] um of $windows touched pins routed again"

# Give a kept net its wires up to be routed again, with its global route back
proc release_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [dict get $::saved [$net getName]] {
    lassign $guide layer via_layer x1 y1 x2 y2 congested jumper to_term
    set rect [odb::Rect]
    $rect init $x1 $y1 $x2 $y2
    set copy [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $copy setIsJumper $jumper
    $copy setIsConnectedToTerm $to_term
  }
  dict unset ::saved [$net getName]
  dict set ::touched [$net getName] $net
}

# Route only when the repair changed a net. A repair that changed nothing keeps the routed database as it is.
if {[dict size $touched] == 0} {
  puts "eco: no net changed, so nothing is routed again"
} else {
  # Take the wires off those nets, and the guides off every other net, so that the router routes only the touched
  # nets and keeps every other wire. The guides are kept aside for a net that must be routed again later.
  set saved [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[dict exists $touched [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      if {[llength [$net getGuides]] == 0} {
        utl::error FLW 970 "eco: touched net [$net getName] has no global route"
      }
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set saved [$net getName] $guides
    $net clearGuides
  }
  puts "eco: $changed instances new, moved or resized, $moved clock buffers moved and $twins twinned;\
   [dict size $touched] nets routed again, [dict size $saved] kept"

  # Route the touched nets with the router's threads. The router can stop on a pin of a kept net that finds no access
  # point beside the old wires (DRT-1231): that net is then given up as well, and the route starts again.
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set_thread_count $::env(CHANNEL_ROUTE_CORES)
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    set log $::env(LOG_DIR)/5_4_eco_route_$attempt.log
    utl::teeFileBegin $log
    set failed [catch {
      detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    } message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set handle [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {[llength $pins] == 0 || $attempt >= 4} {
      utl::error FLW 973 "eco: the router stopped in attempt $attempt: $message"
    }
    foreach {line name} $pins {
      set net [[$block findITerm $name] getNet]
      if {![dict exists $saved [$net getName]]} {
        utl::error FLW 974 "eco: $name, on the touched net [$net getName], has no access point"
      }
      release_net $net
      puts "eco: attempt $attempt stopped at $name, whose net [$net getName] is routed again"
    }
  }
  set_thread_count $::env(NUM_CORES)

  # Fail on any violation or open net left
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "eco: routed in $attempt attempts, $violations violations left, [dict size $touched] nets routed again"
  if {$violations > 0} {
    utl::error FLW 971 "eco: the router left $violations violations, listed in $drc_report"
  }
  if {![design_is_routed]} {
    utl::error FLW 972 "eco: nets are left unrouted"
  }
}

# Fill and write the stage's database. The new cells' supplies are connected only here: global_connect on a design
# with parasitics read from SPEF leaves the estimator in a state that stops every later repair (EST-0104).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Report on the new wires. The extraction comes after the database is written, since it rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
::channel_report eco
clock_slew_report eco $clock_target
puts "eco: done"
