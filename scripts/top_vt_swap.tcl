# Slew, setup, hold and clock repair of the routed top by swaps of cells with the same outline
#
# A cell's RVT, LVT and SLVT twins share outline and pins, so a swap moves no wire and needs no router. The spine
# round the zone map has no room for the nets of a few hundred new or moved cells (runs/zae_top_route.rst), so the
# final stage mends the timing misses that it can here, in this order:
#  * slew: the driver of a signal net with a load over the limit steps one threshold faster;
#  * setup: each cell on the data path of an endpoint under the margin steps one threshold faster (RVT to LVT, LVT
#    to SLVT), round after round;
#  * hold: each LVT or SLVT cell on the data path of an endpoint under the margin steps one slower, and where none
#    is left, a BUFx2, BUFx3 or BUFx4 becomes the hold cell of the same outline, where the routed vias land on its
#    pins;
#  * clock: leaf buffers whose registers arrive late step one threshold faster, which brings the mean arrival that
#    the port budgets count from, and the spread, down.
# A swap stays only while the other checks through the cell keep their margins and the check it serves gains. Clock
# gates, latches and the clock tree above the leaves are left alone, and SLVT stops at a share of the top's standard
# cells (TOP_SWAP_SLVT_SHARE) under the specification's 28%.

# The database is TOP_SWAP_IN (a name in the results without .odb, with its .sdc and its extraction in .spef beside
# it), and the result is written to TOP_SWAP_OUT: the ECO stage swaps on the routed database ahead of its own repair,
# and the final stage swaps again on the ECO's result.
source $::env(SCRIPTS_DIR)/load.tcl
set swap_in $::env(TOP_SWAP_IN)
load_design $swap_in.odb $swap_in.sdc
source $::env(ZAE_ROOT)/flow/top/report.tcl

# Read the routed wires, extracted in a session before, into each corner, and the flow's constraints afresh on
# them, so that the port budgets count from the routed tree's mean arrival, as sign-off's do.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$swap_in.spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
::top_report swap_before

set setup_margin $::env(TOP_SWAP_SETUP_MARGIN)
set hold_margin $::env(TOP_SWAP_HOLD_MARGIN)
set slvt_share $::env(TOP_SWAP_SLVT_SHARE)
set block [ord::get_db_block]

# Standard cells and SLVT cells of the top, for the share
proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}
lassign [slvt_count] cells slvt
puts [format "swap: %d standard cells, %d SLVT (%.2f%%) before the swaps" $cells $slvt [expr {100.0 * $slvt / $cells}]]

# The instances that drive the data path of a path end, with their masters: no port, no partition, no clock gate,
# latch or cell held dont_touch
proc path_cells {end} {
  set found {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [$pin instance]
    set db_inst [sta::sta_to_db_inst $inst]
    if {[[$db_inst getMaster] isBlock] || [$db_inst isDoNotTouch]} {
      continue
    }
    set master [get_property $inst ref_name]
    if {[regexp {^(ICG|DHL|DLL|TIE)} $master]} {
      continue
    }
    dict set found [get_full_name $inst] [list [get_full_name $pin] $master]
  }
  return $found
}

proc twin {master step} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavor] + $step}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set name ${base}_ASAP7_75t_[lindex $order $index]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

# Worst setup and hold slack of each corner, and whether a change kept them at the margin or at their value before
proc worst_slacks {} {
  set found {}
  foreach corner $::env(CORNERS) {
    lappend found [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]
  }
  return $found
}

proc slacks_kept {before after setup_margin hold_margin} {
  foreach {setup_before hold_before} $before {setup_after hold_after} $after {
    if {$setup_after < min($setup_before, $setup_margin) || $hold_after < min($hold_before, $hold_margin)} {
      return 0
    }
  }
  return 1
}

# Slew: the driver of each signal net with a load pin over the limit at any corner steps one threshold faster, where
# its hold slack keeps the margin (or, where it was under the margin, does not fall) and the worst slew on its net
# falls. Clock nets are the tree's.
proc slew_drivers {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      continue
    }
    set driver ""
    set worst 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
      }
    }
    if {$driver ne "" && $worst > $limit} {
      set inst [$driver getInst]
      if {![$inst isDoNotTouch] && ![regexp {^(ICG|DHL|DLL|TIE)} [[$inst getMaster] getName]]} {
        dict set found [$inst getName] [list [$inst getName]/[[$driver getMTerm] getName] [[$inst getMaster] getName] $net]
      }
    }
  }
  return $found
}

proc net_worst_slew {net} {
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
    }
  }
  return $worst
}

set slew_limit $::env(TOP_SWAP_SLEW_LIMIT)
set slew_swapped 0
for {set round 1} {$round <= 2} {incr round} {
  set candidates [slew_drivers $slew_limit]
  set gained 0
  dict for {name entry} $candidates {
    lassign $entry pin_name master net
    set next [twin $master 1]
    if {$next eq "" || ([string match *_SL $next] && $slvt + 1 > $slvt_share * $cells)} {
      continue
    }
    set slew_before [net_worst_slew $net]
    set hold_before [get_property [get_pins $pin_name] slack_min]
    replace_cell $name [lindex [get_lib_cells */$next] 0]
    set hold_after [get_property [get_pins $pin_name] slack_min]
    if {[net_worst_slew $net] >= $slew_before || $hold_after < min($hold_margin, $hold_before)} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr slew_swapped
    incr gained
    if {[string match *_SL $next]} {
      incr slvt
    }
  }
  puts [format "swap: slew round %d, %d nets with a load over %.0f ps, %d drivers swapped faster" $round \
    [dict size $candidates] $slew_limit $gained]
  if {$gained == 0} {
    break
  }
}
puts [format "swap: %d drivers swapped faster for slew, %d nets still over %.0f ps" $slew_swapped \
  [dict size [slew_drivers $slew_limit]] $slew_limit]

# Setup: one step faster a round for each cell on a failing path. The swap stays where the slack through the
# cell's output rises and its hold slack keeps the margin (or, where it was under the margin, does not fall).
set faster 0
set reverted 0
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]
  set candidates {}
  foreach end $ends {
    dict for {name entry} [path_cells $end] {
      dict set candidates $name $entry
    }
  }
  set tried 0
  set gained 0
  dict for {name entry} $candidates {
    lassign $entry pin_name master
    set next [twin $master 1]
    if {$next eq "" || ([string match *_SL $next] && $slvt + 1 > $slvt_share * $cells)} {
      continue
    }
    incr tried
    set setup_before [get_property [get_pins $pin_name] slack_max]
    set hold_before [get_property [get_pins $pin_name] slack_min]
    replace_cell $name [lindex [get_lib_cells */$next] 0]
    set setup_after [get_property [get_pins $pin_name] slack_max]
    set hold_after [get_property [get_pins $pin_name] slack_min]
    if {$setup_after <= $setup_before || $hold_after < min($hold_margin, $hold_before)} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      incr reverted
      continue
    }
    incr faster
    incr gained
    if {[string match *_SL $next]} {
      incr slvt
    }
  }
  puts [format "swap: setup round %d, %d endpoints under %.1f ps, %d cells tried, %d swapped faster" \
    $round [llength $ends] $setup_margin $tried $gained]
  if {$gained == 0} {
    break
  }
}
puts "swap: $faster cells swapped to a faster threshold, $reverted swaps taken back"

# Hold: one step slower a round for each LVT or SLVT cell on a failing path, while the setup slack through the cell
# keeps the margin and the hold slack through it rises.
set slower 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  set candidates {}
  foreach end $ends {
    dict for {name entry} [path_cells $end] {
      dict set candidates $name $entry
    }
  }
  set gained 0
  dict for {name entry} $candidates {
    lassign $entry pin_name master
    set next [twin $master -1]
    if {$next eq ""} {
      continue
    }
    set hold_before [get_property [get_pins $pin_name] slack_min]
    replace_cell $name [lindex [get_lib_cells */$next] 0]
    set setup_after [get_property [get_pins $pin_name] slack_max]
    set hold_after [get_property [get_pins $pin_name] slack_min]
    if {$setup_after < $setup_margin || $hold_after <= $hold_before} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr slower
    incr gained
    if {[string match *_SL $master]} {
      incr slvt -1
    }
  }
  puts [format "swap: hold round %d, %d endpoints under %.1f ps, %d cells swapped slower" \
    $round [llength $ends] $hold_margin $gained]
  if {$gained == 0} {
    break
  }
}
puts "swap: $slower cells swapped to a slower threshold"

# Hold, where no threshold step is left: a buffer on a failing path becomes the hold cell of the same outline
# (BUFx2 to HB2xp67, BUFx3 to HB3xp67, BUFx4 to HB4xp67, same threshold). Their pins differ a little, so the swap is
# made only where every via that joins a routed wire to the cell's M1 pins lands with its whole cut inside one
# rectangle of the same pin of the hold cell; there the cell's other M1 shapes stand no nearer the via than before.
# The swap stays where the setup slack through the cell keeps its margin, the hold slack through it rises and no
# load on its net exceeds the slew limit.
proc master_rects {master mterm_name inst} {
  set rects {}
  set mterm [$master findMTerm $mterm_name]
  if {$mterm eq "NULL"} {
    return $rects
  }
  lassign [$inst getLocation] ox oy
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "M1"} {
        continue
      }
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $orient {
        R0 {}
        MX {lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2}
        MY {lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2}
        R180 {lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] \
                x1 y1 x2 y2}
        default {return -code error "swap: orientation $orient of [$inst getName] is not handled"}
      }
      lappend rects [list [expr {$ox + $x1}] [expr {$oy + $y1}] [expr {$ox + $x2}] [expr {$oy + $y2}]]
    }
  }
  return $rects
}

# 1 where every V1 cut of the instance's nets inside its outline lies within a rectangle of the same pin of the new
# master, and the nets have no M1 wire inside the outline
proc access_fits {inst new_master} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return 0
    }
    set rects [master_rects $new_master [[$iterm getMTerm] getName] $inst]
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        set cuts {}
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] vx vy
          foreach via_box [$via getBoxes] {
            if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq "V1"} {
              lappend cuts [list [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
                [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
            }
          }
        } elseif {[[$piece cget -layer] getName] eq "M1"} {
          if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin]
              && [$shape yMin] < [$box yMax]} {
            return 0
          }
          continue
        }
        foreach cut $cuts {
          lassign $cut x1 y1 x2 y2
          if {$x2 <= [$box xMin] || $x1 >= [$box xMax] || $y2 <= [$box yMin] || $y1 >= [$box yMax]} {
            continue
          }
          set inside 0
          foreach rect $rects {
            lassign $rect rx1 ry1 rx2 ry2
            if {$x1 >= $rx1 && $y1 >= $ry1 && $x2 <= $rx2 && $y2 <= $ry2} {
              set inside 1
              break
            }
          }
          if {!$inside} {
            return 0
          }
        }
      }
    }
  }
  return 1
}

set delay_twins {BUFx2 HB2xp67 BUFx3 HB3xp67 BUFx4 HB4xp67}
set delayed 0
set misfit 0
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  set candidates {}
  foreach end $ends {
    dict for {name entry} [path_cells $end] {
      dict set candidates $name $entry
    }
  }
  set gained 0
  dict for {name entry} $candidates {
    lassign $entry pin_name master
    if {![regexp {^(BUFx[234])_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} {
      continue
    }
    set next [dict get $delay_twins $base]_ASAP7_75t_$flavor
    set db_inst [$block findInst $name]
    set new_master [[ord::get_db] findMaster $next]
    if {$new_master eq "NULL" || [$new_master getWidth] != [[$db_inst getMaster] getWidth]} {
      continue
    }
    if {![access_fits $db_inst $new_master]} {
      incr misfit
      continue
    }
    set net [[$db_inst findITerm Y] getNet]
    set hold_before [get_property [get_pins $pin_name] slack_min]
    replace_cell $name [lindex [get_lib_cells */$next] 0]
    set setup_after [get_property [get_pins $pin_name] slack_max]
    set hold_after [get_property [get_pins $pin_name] slack_min]
    if {$setup_after < $setup_margin || $hold_after <= $hold_before || [net_worst_slew $net] > $slew_limit} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      continue
    }
    incr delayed
    incr gained
  }
  puts [format "swap: delay round %d, %d hold endpoints under %.1f ps, %d buffers made hold cells" $round \
    [llength $ends] $hold_margin $gained]
  if {$gained == 0} {
    break
  }
}
puts "swap: $delayed buffers made hold cells of the same outline, $misfit left where a via would not land on the pin"

# Clock: registers whose clock arrives late hold the tree's mean up, and a port register's budget counts from that
# mean: on the final database of the RTL freeze twelve port registers of the DRAM writer and the host ingress lay
# 50.9 ps before the mean at SS, against sign-off's 50 ps, on leaf buffers that are already RVT. Here each leaf buffer
# whose registers arrive more than TOP_SWAP_LATE_LEAF ps after their clock's mean at the slow corner steps one
# threshold faster, latest first, which moves its registers and the mean earlier and narrows the spread. A swap
# stays where the worst setup and hold slack of every corner stay at least at the margin or at their value before.
set late_leaf $::env(TOP_SWAP_LATE_LEAF)
set slow_corner [lindex $::env(CORNERS) 0]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set leaves {}
foreach clock {clk ring_clk} {
  if {![dict exists $latencies $clock]} {
    continue
  }
  set times [dict values [dict map {pin corners} [dict get $latencies $clock] {dict get $corners $slow_corner}]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set groups {}
  dict for {pin corners} [dict get $latencies $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend groups [[$iterm getInst] getName] [expr {([dict get $corners $slow_corner] - $mean) * 1e12}]
      }
    }
  }
  dict for {leaf offsets} $groups {
    set inst [$block findInst $leaf]
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {$offset > $late_leaf && [string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend leaves [list $leaf $offset]
    }
  }
}
set leaves [lsort -real -decreasing -index 1 $leaves]
set leaf_swaps 0
set before [worst_slacks]
foreach entry $leaves {
  lassign $entry leaf offset
  set master [[[$block findInst $leaf] getMaster] getName]
  set next [twin $master 1]
  if {$next eq "" || [string match *_SL $next]} {
    continue
  }
  replace_cell $leaf [lindex [get_lib_cells */$next] 0]
  set after [worst_slacks]
  if {![slacks_kept $before $after $setup_margin $hold_margin]} {
    replace_cell $leaf [lindex [get_lib_cells */$master] 0]
    continue
  }
  set before $after
  incr leaf_swaps
}
puts [format "swap: %d of %d leaf buffers more than %.0f ps late at %s swapped faster" $leaf_swaps [llength $leaves] \
  $late_leaf $slow_corner]

lassign [slvt_count] cells slvt
puts [format "swap: %d standard cells, %d SLVT (%.2f%%) after the swaps" $cells $slvt [expr {100.0 * $slvt / $cells}]]
::top_report swap
orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_SWAP_OUT).odb
puts "swap: done"
