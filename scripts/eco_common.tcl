# Shared steps of the ECO stages

namespace eval eco {
  variable before {}
  variable pins_before {}
  variable touched {}
  variable frozen {}
  variable bins {}
  variable bin 0
}

# Clock pins of registers and clock gates whose slew, the worst over the corners, is over the limit
proc eco::clock_pins_over {limit} {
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
proc eco::clock_slew_report {stage limit} {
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

proc eco::net_pins {net} {
  set pins [lmap iterm [$net getITerms] {$iterm getName}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Remember every instance's place and master and every net's pins, to find the nets that the repair touches
proc eco::remember {} {
  variable before
  variable pins_before
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [eco::net_pins $net]
  }
}

proc eco::unchanged {inst} {
  variable before
  set name [$inst getName]
  return [expr {[dict exists $before $name]
    && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# Place a cell of the master in the middle of the pins' instances: the lower left corner that centres it there
proc eco::middle {iterms master} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [eco::centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - [$master getWidth] / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - [$master getHeight] / 2}]
  return [list $x $y]
}

proc eco::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mend each clock buffer whose registers see more slew than the target. A buffer whose loads all lie farther than
# far (dbu) from it moves into their middle. A buffer with only some loads far away gets a twin on the same input
# that drives those, placed beside it or, with twin_place middle, in the middle of those loads. Returns the counts
# of moved and twinned buffers, and for each moved buffer or twin its name and the place beside the old buffer.
proc eco::mend_clock_buffers {target far {prefix clock_twin} {twin_place beside}} {
  set block [ord::get_db_block]
  set drivers [dict create]
  foreach pin [eco::clock_pins_over $target] {
    set net [$pin getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$net getName]
      }
    }
  }

  set moved 0
  set twins 0
  set mends {}
  dict for {name net_name} $drivers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]]} {
      puts "eco: clock driver $name ([$master getName]) is no buffer and was left"
      continue
    }

    # sort the loads by their distance from the buffer
    lassign [eco::centre $inst] x y
    set near {}
    set distant {}
    foreach iterm [[$block findNet $net_name] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [eco::centre [$iterm getInst]] load_x load_y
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
      lassign [eco::middle $distant $master] new_x new_y
      lassign [$inst getLocation] old_x old_y
      $inst setLocation $new_x $new_y
      lappend mends $name [list $old_x $old_y]
      puts [format "eco: clock buffer %s moved from (%.2f, %.2f) to (%.2f, %.2f), the middle of its %d loads" $name \
        [ord::dbu_to_microns $old_x] [ord::dbu_to_microns $old_y] [ord::dbu_to_microns $new_x] \
        [ord::dbu_to_microns $new_y] [llength $distant]]
      incr moved
    } else {
      # give the distant loads a twin of the buffer on the same input
      set twin_name ${prefix}_$twins
      set twin [odb::dbInst_create $block $master $twin_name]
      $twin setOrient [$inst getOrient]
      lappend mends $twin_name [$inst getLocation]
      if {$twin_place eq "middle"} {
        $twin setLocation {*}[eco::middle $distant $master]
      } else {
        $twin setLocation {*}[$inst getLocation]
      }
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
      if {$twin_place eq "middle"} {
        lassign [$twin getLocation] twin_x twin_y
        puts [format "eco: twin %s placed at (%.2f, %.2f), the middle of its loads" $twin_name \
          [ord::dbu_to_microns $twin_x] [ord::dbu_to_microns $twin_y]]
      }
      incr twins
    }
  }
  return [list $moved $twins $mends]
}

# Legalize the new, resized and moved cells only: the others are locked meanwhile.
proc eco::legalize {} {
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco::unchanged $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Find the nets of every new, moved or resized instance, the nets whose pins changed, such as the input net of a
# removed buffer, and the nets left without wires. Returns the count of changed instances.
proc eco::find_touched {} {
  variable pins_before
  variable touched
  set touched [dict create]
  set changed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[eco::unchanged $inst]} {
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
  # A repair can also take a net's wires off and leave its pins as they were, as the hold repair did on ten nets of
  # the top, which then stayed unrouted: such a net is routed again too.
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    set pins [eco::net_pins $net]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins
        || ([$net getWire] eq "NULL" && [llength $pins] > 1)} {
      dict set touched $name $net
    }
  }
  return $changed
}

proc eco::in_window {x1 y1 x2 y2} {
  variable bin
  variable bins
  for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
    for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} {
        continue
      }
      foreach area [dict get $bins $bx,$by] {
        lassign $area a b c d
        if {$x2 >= $a && $x1 <= $c && $y2 >= $b && $y1 <= $d} {
          return 1
        }
      }
    }
  }
  return 0
}

# Route again, with their guides, the signal nets whose wires on M1 to M3 pass within the window (um) of a pin of a
# new, moved or resized instance. The router could not clear the spacing between its new wires and the kept ones
# round a new or resized cell: after four iterations, 624 violations on M1 and M2 stood as after the first. Pins of
# unchanged instances on a touched net keep their neighbours, since nothing moved there: with their windows too,
# run C's ECO gave 4,242 neighbours to 368 changed cells.
proc eco::add_neighbours {window_um} {
  variable touched
  variable bin
  variable bins
  set block [ord::get_db_block]
  set window [ord::microns_to_dbu $window_um]
  set bin [ord::microns_to_dbu 5]
  set bins [dict create]
  set windows 0
  foreach inst [$block getInsts] {
    if {[eco::unchanged $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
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
    if {![eco::in_window [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] \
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
            && [eco::in_window [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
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
  puts "eco: $neighbours neighbouring nets within $window_um um of $windows pins of changed instances routed again"
}

# Give a held net up to be routed again: its wires go, and it gets a global route of its own
proc eco::release_net {net} {
  variable touched
  variable frozen
  if {[dict exists $frozen [$net getName]]} {
    set net [eco::thaw_net [$net getName]]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set touched [$net getName] $net
}

# Hold every kept net's wires as fixed shapes, so that the router routes the touched nets only. The router moves
# a kept net that it can see, however its wires are marked, and its first pass over run C's top with 5,002
# touched nets had 7,297 violations at a tenth. Each kept net becomes special for the route: its wire is detached
# and its shapes are copied into a special wire, which eco::thaw_kept_nets removes before the wire goes back.
# Returns the count of kept nets.
proc eco::hold_kept_nets {} {
  variable touched
  variable frozen
  set frozen [dict create]
  set shapes 0
  set kept 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[dict exists $touched [$net getName]]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    incr kept
    $net clearGuides
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$piece cget -layer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    $wire detach
    $net setSpecial
    dict set frozen [$net getName] [list $net $wire $swire]
  }
  puts "eco: [dict size $frozen] kept nets held as $shapes fixed shapes"

  # Clear the stored access points. With them, the router stopped as it wrote its new access points back, on a pin
  # of a held net (a failed free on the top, DRT-0300 on the partition).
  set indices {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set indices [$inst getMaster] [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {master used} $indices {
    foreach index [dict keys $used] {
      if {$index >= 0} {
        $master clearPinAccess $index
      }
    }
  }
  return $kept
}

# Give a held net its own wires back
proc eco::thaw_net {name} {
  variable frozen
  lassign [dict get $frozen $name] net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
  dict unset frozen $name
  return $net
}

proc eco::thaw_kept_nets {} {
  variable frozen
  foreach name [dict keys $frozen] {
    eco::thaw_net $name
  }
}

# Route the touched nets with the given threads. The router can stop on a pin of a kept net that finds no access
# point beside the old wires (DRT-1231): that net is then given up as well, and the route starts again. The stage
# fails on any violation or open net left, unless ECO_ACCEPT_VIOLATIONS is 1, which lets a route that the main
# router left unclean go on to the final database for measurement.
proc eco::route {threads iterations drc_report log_stem} {
  variable touched
  variable frozen
  set block [ord::get_db_block]
  dict for {name net} $touched {
    if {[llength [$net getGuides]] == 0} {
      utl::error FLW 970 "eco: touched net $name has no global route"
    }
  }
  set_thread_count $threads
  for {set attempt 1} {1} {incr attempt} {
    file delete $drc_report
    set log $::env(LOG_DIR)/${log_stem}_$attempt.log
    utl::teeFileBegin $log
    set failed [catch {
      detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco.log \
        -droute_end_iter $iterations -verbose 1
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
      if {[dict exists $touched [$net getName]]} {
        utl::error FLW 974 "eco: $name, on the touched net [$net getName], has no access point"
      }
      eco::release_net $net
      puts "eco: attempt $attempt stopped at $name, whose net [$net getName] is routed again"
    }
    global_route -verbose
  }
  set_thread_count $::env(NUM_CORES)
  eco::thaw_kept_nets

  # Fail on any violation or open net left
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "eco: routed in $attempt attempts, $violations violations left, [dict size $touched] nets routed again"
  if {$violations > 0} {
    if {![info exists ::env(ECO_ACCEPT_VIOLATIONS)] || !$::env(ECO_ACCEPT_VIOLATIONS)} {
      utl::error FLW 971 "eco: the router left $violations violations, listed in $drc_report"
    }
    utl::warn FLW 975 "eco: the router left $violations violations, listed in $drc_report, kept for measurement"
  }
  if {![design_is_routed -verbose]} {
    if {![info exists ::env(ECO_ACCEPT_VIOLATIONS)] || !$::env(ECO_ACCEPT_VIOLATIONS)} {
      utl::error FLW 972 "eco: nets are left unrouted"
    }
    utl::warn FLW 977 "eco: nets are left unrouted, kept for measurement"
  }
}
