# Held clock trunk

# Find the trunk nets of both clocks: the outputs of the root, centre, half and
# tap buffers, and of a repair buffer that drives one of them
proc ::trunk_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock {clk ring_clk} {
    set stage "^${clock}_(centre|west|east|tap_\[0-9\]+)\$"
    set pending [list [[[$block findInst ${clock}_root] findITerm Y] getNet]]
    while { [llength $pending] } {
      set pending [lassign $pending net]
      lappend nets $net
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { ![string match BUF* [[$inst getMaster] getName]] } {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if { [regexp $stage [$inst getName]] } {
          lappend pending $out
          continue
        }
        foreach load [$out getITerms] {
          if { [$load isInputSignal] && [regexp $stage [[$load getInst] getName]] } {
            lappend pending $out
            break
          }
        }
      }
    }
  }
  return $nets
}

# Measure a net's wire in um, per layer
proc ::trunk_layer_lengths {net} {
  set lengths [dict create]
  foreach group [::trunk_wire_boxes $net] {
    if { [llength $group] != 1 } {
      continue
    }
    lassign [lindex $group 0] layer x1 y1 x2 y2
    set dx [expr { $x2 - $x1 }]
    set dy [expr { $y2 - $y1 }]
    dict incr lengths $layer [expr { max($dx, $dy) - min($dx, $dy) }]
  }
  dict for {layer dbu} $lengths {
    dict set lengths $layer [format %.1f [ord::dbu_to_microns $dbu]]
  }
  return $lengths
}

# List the boxes of a net's wire, each as layer x1 y1 x2 y2, in groups: a
# wire piece alone, or the boxes of one via
proc ::trunk_wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $boxes
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set group {}
        foreach box [$via getBoxes] {
          lappend group [list [[$box getTechLayer] getName] [expr { [$box xMin] + $x }] \
            [expr { [$box yMin] + $y }] [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
        }
        lappend boxes $group
      } else {
        lappend boxes [list [list [[$piece cget -layer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax]]]
      }
    }
  }
  return $boxes
}

# Find the group that a piece belongs to
proc ::trunk_find {parent_name index} {
  upvar $parent_name parent
  while { [lindex $parent $index] != $index } {
    set index [lindex $parent $index]
  }
  return $index
}

# Check that a net's wire is one piece and touches every pin of the net on
# the pin's own layers. Returns the pins that it does not reach and the count
# of pieces.
proc ::trunk_check_net {net} {
  set groups [::trunk_wire_boxes $net]
  set count [llength $groups]
  set parent {}
  for {set index 0} {$index < $count} {incr index} {
    lappend parent $index
  }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr { $first + 1 }]} {$second < $count} {incr second} {
      set touch 0
      foreach a [lindex $groups $first] {
        foreach b [lindex $groups $second] {
          lassign $a layer_a ax1 ay1 ax2 ay2
          lassign $b layer_b bx1 by1 bx2 by2
          if { $layer_a == $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2 } {
            set touch 1
            break
          }
        }
        if { $touch } {
          break
        }
      }
      if { $touch } {
        lset parent [::trunk_find parent $first] [::trunk_find parent $second]
      }
    }
  }
  set roots {}
  for {set index 0} {$index < $count} {incr index} {
    dict set roots [::trunk_find parent $index] 1
  }

  # Find each pin's box and its layers
  set missing {}
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] != "NULL" } {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set reached 0
    foreach group $groups {
      foreach piece $group {
        lassign $piece name x1 y1 x2 y2
        if { $name in $layers && $x1 <= [$pin xMax] && [$pin xMin] <= $x2 && $y1 <= [$pin yMax] && [$pin yMin] <= $y2 } {
          set reached 1
        }
      }
    }
    if { !$reached } {
      lappend missing [$iterm getName]
    }
  }
  return [list $missing [dict size $roots]]
}

# Hold the cells on the trunk nets in place, so that legalization after
# repair moves no pin of a trunk wire
proc ::trunk_fix_cells {nets} {
  set count 0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$inst getPlacementStatus] == "PLACED" } {
        $inst setPlacementStatus FIRM
        incr count
      }
    }
  }
  return $count
}

# Hold the trunk nets as fixed shapes through the global route: a routing
# obstruction on each piece of their wires on M2 to M7, then each net's wire
# detached, its shapes copied into a special wire and the net marked special,
# as eco::hold_kept_nets does for the ECO's route. The global router counts a
# routed net's wire against the gcells' capacity, but with the trunk held so,
# seven trunk nets lost their wires in the stage's incremental steps and then
# had no parasitics, which read the insertion 51 ps short at SS. A special
# net with a special wire it neither routes nor counts, so the obstructions
# count it instead.
proc ::trunk_hold {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set ::trunk_frozen [dict create]
  set ::trunk_obstructions {}
  foreach net $nets {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach group [::trunk_wire_boxes $net] {
      foreach piece $group {
        lassign $piece name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if { [llength $group] == 1 } {
          odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
        if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] >= 2 } {
          lappend ::trunk_obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
        }
      }
    }
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $piece] } {
        set shape [$piece cget -shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        }
      }
    }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    dict set ::trunk_frozen [$net getName] [list $net $wire $swire]
  }
  return [llength $::trunk_obstructions]
}

# Give a held net its own wire back
proc ::trunk_thaw {name} {
  lassign [dict get $::trunk_frozen $name] net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  if { [$net getWire] != "NULL" } {
    puts "grt: trunk $name was given a wire while it was held, and the wire is taken away"
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
  dict unset ::trunk_frozen $name
}

# Give a held net whose pins change up to the global router
proc ::trunk_release {net} {
  set name [$net getName]
  if { ![info exists ::trunk_frozen] || ![dict exists $::trunk_frozen $name] } {
    return
  }
  ::trunk_thaw $name
  odb::dbWire_destroy [$net getWire]
  puts "grt: trunk $name changes its pins and is routed again"
}

# Give every held net its wire back and take the obstructions away
proc ::trunk_thaw_all {} {
  foreach name [dict keys $::trunk_frozen] {
    ::trunk_thaw $name
  }
  foreach obstruction $::trunk_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::trunk_obstructions {}
}

# Lay the trunk's extracted parasitics over the estimate at each corner. The
# estimate from the global routes gives a net with no global route no
# parasitics, and reading a SPEF drops every other net's estimate. A trunk net
# that was given up, as the balance's delay cells on a tap net do, is left to
# the estimate.
proc ::trunk_parasitics {} {
  set handle [open $::env(RESULTS_DIR)/4_trunk_parasitics.tcl]
  set lines [split [read $handle] "\n"]
  close $handle
  set scene [sta::cmd_scene]
  set keep 0
  foreach line $lines {
    if { [regexp {^# corner (\S+)} $line -> corner] } {
      sta::set_cmd_scene [sta::find_scene $corner]
    } elseif { [regexp {^# net (\S+)} $line -> name] } {
      set keep [expr { [info exists ::trunk_frozen] && [dict exists $::trunk_frozen $name] }]
    } elseif { $keep && [string match sta::* $line] } {
      eval $line
    }
  }
  sta::set_cmd_scene $scene
}

# Guides for the detailed router drawn from each net's own wire: every piece
# of wire and every via pad on a routing layer becomes a guide over the gcells
# that it touches, on its own layer, and a pad below the lowest routing layer
# goes to that layer. The net's old guides go first. Returns the count.
proc ::trunk_guides {nets} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  if { $grid == "NULL" } {
    utl::error FLW 987 "route: the database has no gcell grid to draw the trunk's guides on"
  }
  set die [$block getDieArea]
  set xs [lsort -integer -unique [concat [$grid getGridX] [$die xMax]]]
  set ys [lsort -integer -unique [concat [$grid getGridY] [$die yMax]]]
  set bottom [$tech findRoutingLayer [expr { max(1, [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]) }]]
  set count 0
  foreach net $nets {
    $net clearGuides
    set drawn [dict create]
    foreach group [::trunk_wire_boxes $net] {
      foreach piece $group {
        lassign $piece name x1 y1 x2 y2
        set layer [$tech findLayer $name]
        if { [$layer getType] != "ROUTING" } {
          continue
        }
        if { [$layer getRoutingLevel] < [$bottom getRoutingLevel] } {
          set layer $bottom
        }
        set box [list [::trunk_grid_below $xs $x1] [::trunk_grid_below $ys $y1] \
          [::trunk_grid_above $xs $x2] [::trunk_grid_above $ys $y2]]
        set key [list [$layer getName] {*}$box]
        if { [dict exists $drawn $key] } {
          continue
        }
        dict set drawn $key 1
        set rect [odb::Rect]
        $rect init {*}$box
        odb::dbGuide_create $net $layer $layer $rect 0
        incr count
      }
    }
    if { [dict size $drawn] == 0 } {
      utl::error FLW 988 "route: trunk net [$net getName] has no wire on a routing layer to draw guides from"
    }
  }
  return $count
}

# The last gcell line at or below a coordinate, and the first one above it
proc ::trunk_grid_below {lines value} {
  set found [lindex $lines 0]
  foreach line $lines {
    if { $line > $value } {
      break
    }
    set found $line
  }
  return $found
}

proc ::trunk_grid_above {lines value} {
  foreach line $lines {
    if { $line > $value } {
      return $line
    }
  }
  return [lindex $lines end]
}
