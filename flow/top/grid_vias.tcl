# Grid via rework

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set strap_half [ord::microns_to_dbu 0.272]
set bucket [ord::microns_to_dbu 1.0]

# Closest approach that a new pad or cut may take to another net's metal, along
# x and along y, from the deck's spacing and tip-to-tip rules and the LEF's 72 nm
# next to wide M5; the end zones of the M4 and M6 pads, from the LEF's end-of-line
# keep-out; and the LEF's corner-to-corner spacing
set clearance {
  M3 {18 40} M4 {40 24} M5 {72 72} M6 {40 32}
  V3 {30 30} V4 {33 33} V5 {33 33} V6 {45 45}
}
set end_zone {M4 {48 25} M6 {48 33}}
set corner_spacing {M3 20 M4 40 M5 40 M6 40}

# Place a via's boxes at x y
proc via_boxes { via x y } {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] \
      [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] \
      [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
  }
  return $boxes
}

# Test two boxes for a gap under the margin along both axes
proc near { box other margin } {
  lassign $box xl yl xh yh
  lassign $other oxl oyl oxh oyh
  lassign $margin mx my
  return [expr { max($oxl - $xh, $xl - $oxh) < $mx && max($oyl - $yh, $yl - $oyh) < $my }]
}

# List the index buckets that a box covers under the straps
proc shape_buckets { layer xl yl xh yh } {
  set keys {}
  for { set i [expr { $xl / $::bucket }] } { $i <= $xh / $::bucket } { incr i } {
    if { ![dict exists $::strap_columns $i] } {
      continue
    }
    for { set j [expr { $yl / $::bucket }] } { $j <= $yh / $::bucket } { incr j } {
      lappend keys "$layer,$i,$j"
    }
  }
  return $keys
}

# Test two boxes for contact
proc touches { box other } {
  lassign $box xl yl xh yh
  lassign $other oxl oyl oxh oyh
  return [expr { max($oxl - $xh, $xl - $oxh) <= 0 && max($oyl - $yh, $yl - $oyh) <= 0 }]
}

# Test whether another net's shape sits in a pad's end zone or too near its corner
proc at_corner { box other layer } {
  lassign $box xl yl xh yh
  lassign $other oxl oyl oxh oyh
  set gap_x [expr { max($oxl - $xh, $xl - $oxh) }]
  set gap_y [expr { max($oyl - $yh, $yl - $oyh) }]
  if { [dict exists $::end_zone $layer] } {
    lassign [dict get $::end_zone $layer] zone_x zone_y
    if { $gap_x >= 0 && $gap_x < $zone_x && $gap_y < $zone_y } {
      return 1
    }
  }
  if { [dict exists $::corner_spacing $layer] && $gap_x > 0 && $gap_y > 0 } {
    return [expr { hypot($gap_x, $gap_y) < [dict get $::corner_spacing $layer] }]
  }
  return 0
}

# Cut a box out of a list of boxes
proc subtract { pieces cover } {
  lassign $cover cxl cyl cxh cyh
  set left {}
  foreach piece $pieces {
    lassign $piece xl yl xh yh
    if { $cxl >= $xh || $cxh <= $xl || $cyl >= $yh || $cyh <= $yl } {
      lappend left $piece
      continue
    }
    if { $cxl > $xl } { lappend left [list $xl $yl $cxl $yh] }
    if { $cxh < $xh } { lappend left [list $cxh $yl $xh $yh] }
    set ml [expr { max($xl, $cxl) }]
    set mh [expr { min($xh, $cxh) }]
    if { $cyl > $yl } { lappend left [list $ml $yl $mh $cyl] }
    if { $cyh < $yh } { lappend left [list $ml $cyh $mh $yh] }
  }
  return $left
}

# Find the indexed shapes of other nets around a box
proc others_near { layer xl yl xh yh } {
  lassign [dict get $::clearance $layer] mx my
  set found {}
  foreach key [shape_buckets $layer [expr { $xl - $mx }] [expr { $yl - $my }] [expr { $xh + $mx }] [expr { $yh + $my }]] {
    if { [dict exists $::others $key] } {
      foreach other [dict get $::others $key] {
        if { $other ni $found } {
          lappend found $other
        }
      }
    }
  }
  return $found
}

# A new box is refused where it touches another net's shape, where the part of
# it that the stack's old boxes did not cover comes too close to one, or where it
# puts one in its end zone or near its corner that no old box had there
proc blocked { new_boxes old_boxes } {
  foreach box $new_boxes {
    lassign $box layer xl yl xh yh
    set pieces [list [lrange $box 1 4]]
    foreach old $old_boxes {
      if { [lindex $old 0] == $layer } {
        set pieces [subtract $pieces [lrange $old 1 4]]
      }
    }
    set margin [dict get $::clearance $layer]
    foreach outline $::partitions {
      foreach piece $pieces {
        if { [near $piece $outline $margin] } {
          return 1
        }
      }
    }
    foreach other [others_near $layer $xl $yl $xh $yh] {
      if { [touches [lrange $box 1 4] $other] } {
        return 1
      }
      foreach piece $pieces {
        if { [near $piece $other $margin] } {
          return 1
        }
      }
      if { [at_corner [lrange $box 1 4] $other $layer] } {
        set before 0
        foreach old $old_boxes {
          if { [lindex $old 0] == $layer && [at_corner [lrange $old 1 4] $other $layer] } {
            set before 1
            break
          }
        }
        if { !$before } {
          return 1
        }
      }
    }
  }
  return 0
}

# Count the stacks whose boxes touch another net's shape
proc touching { boxes } {
  foreach box $boxes {
    lassign $box layer xl yl xh yh
    if { ![dict exists $::clearance $layer] } {
      continue
    }
    foreach other [others_near $layer $xl $yl $xh $yh] {
      if { [touches [lrange $box 1 4] $other] } {
        return 1
      }
    }
  }
  return 0
}

# Find the routing track nearest to y
proc nearest_track { layer_name y } {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] origin count step
  return [expr { $origin + round(double($y - $origin) / $step) * $step }]
}

# Read a layer's track pitch
proc track_pitch { layer_name } {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  return [lindex [$grid getGridPatternY 0] 2]
}

# Make a via from its boxes, once
proc grid_via { name boxes } {
  set via [$::block findVia $name]
  if { $via != "NULL" } {
    return $via
  }
  set via [odb::dbVia_create $::block $name]
  foreach box $boxes {
    lassign $box layer_name xl yl xh yh
    odb::dbBox_create $via [$::tech findLayer $layer_name] $xl $yl $xh $yh
  }
  return $via
}

# Move boxes down by dy
proc shifted { boxes dy } {
  return [lmap box $boxes {
    lassign $box layer_name xl yl xh yh
    list $layer_name $xl [expr { $yl - $dy }] $xh [expr { $yh - $dy }]
  }]
}

# Spell an offset for a via name
proc offset_name { value } {
  return [string map {- m} $value]
}

# Describe the vias of a stack above V2 with its M4 pad dy4 off the rail. A
# full stack also moves V5 and the M6 pad to dy6 and lays either a V6 bar across
# the whole strap or, where the strap's width of M6 does not fit, the two square
# cuts on a short pad. With no dy6 the stack's V5, V6 and M6 stay where they are.
# Each via gets its origin on its own cuts, where the IR solver looks for its
# metal, so the list holds each via's name, its origin off the rail and its boxes.
proc stack_vias { dy4 { dy6 "" } { bar 1 } } {
  set half $::strap_half
  set m3_box [list M3 -48 [expr { min(-14, $dy4 - 17) }] 48 [expr { max(14, $dy4 + 17) }]]
  set m4_box [list M4 -62 [expr { $dy4 - 12 }] 62 [expr { $dy4 + 12 }]]
  set vias [list grid_via34_[offset_name $dy4] $dy4 [list $m3_box \
    [list V3 -48 [expr { $dy4 - 12 }] -30 [expr { $dy4 + 12 }]] \
    [list V3 30 [expr { $dy4 - 12 }] 48 [expr { $dy4 + 12 }]] $m4_box]]
  set v4_boxes [list \
    [list V4 -51 [expr { $dy4 - 12 }] -27 [expr { $dy4 + 12 }]] \
    [list V4 27 [expr { $dy4 - 12 }] 51 [expr { $dy4 + 12 }]]]
  if { $dy6 == "" } {
    set m5_box [list M5 -51 [expr { min($dy4 - 23, -27) }] 51 [expr { max($dy4 + 23, 27) }]]
    lappend vias grid_via45_[offset_name $dy4]_rail $dy4 [list $m4_box {*}$v4_boxes $m5_box]
    return [shift_vias $vias]
  }
  set m5_box [list M5 -51 [expr { min($dy4 - 23, $dy6 - 27) }] 51 [expr { max($dy4 + 23, $dy6 + 27) }]]
  set tag "[offset_name $dy4]_[offset_name $dy6]"
  if { $bar } {
    set m6_box [list M6 -$half [expr { $dy6 - 16 }] $half [expr { $dy6 + 16 }]]
    set v6_boxes [list [list V6 -$half [expr { $dy6 - 16 }] $half [expr { $dy6 + 16 }]]]
    set kind bar
  } else {
    set m6_box [list M6 -66 [expr { $dy6 - 16 }] 66 [expr { $dy6 + 16 }]]
    set v6_boxes [list \
      [list V6 -55 [expr { $dy6 - 16 }] -23 [expr { $dy6 + 16 }]] \
      [list V6 23 [expr { $dy6 - 16 }] 55 [expr { $dy6 + 16 }]]]
    set kind short
  }
  lappend vias \
    grid_via45_$tag $dy4 [list $m4_box {*}$v4_boxes $m5_box] \
    grid_via56_${kind}_$tag $dy6 [list $m5_box [list V5 -12 [expr { $dy6 - 16 }] 12 [expr { $dy6 + 16 }]] $m6_box] \
    grid_via67_${kind}_[offset_name $dy6] $dy6 [list $m6_box {*}$v6_boxes \
      [list M7 -$half [expr { $dy6 - 27 }] $half [expr { $dy6 + 27 }]]]
  return [shift_vias $vias]
}

# Put each via's origin on its cuts
proc shift_vias { vias } {
  set moved {}
  foreach {name dy boxes} $vias {
    lappend moved $name $dy [shifted $boxes $dy]
  }
  return $moved
}

# Collect the grid's vias of both supplies and pdngen's fill between their pads.
# The deck wants each cut as wide as the metal above it, across that metal's
# length, and stack pads off the routing tracks leave the router's wires too close.
set stacks [dict create]
set parts [dict create]
set crossings {}
foreach net_name {VDD VSS} {
  set rails {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getWireShapeType] == "FOLLOWPIN" && [[$sbox getTechLayer] getName] == "M2" } {
        lappend rails [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
      }
    }
  }
  set rails [lsort -integer -unique $rails]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        if { [$sbox getBlockVia] == "NULL" } {
          continue
        }
        lassign [$sbox getViaXY] x y
        set part ""
        set m6_height 0
        foreach box [[$sbox getBlockVia] getBoxes] {
          set layer_name [[$box getTechLayer] getName]
          if { [string match V? $layer_name] } {
            set part $layer_name
          } elseif { $layer_name == "M6" } {
            set m6_height [$box getDY]
          }
        }
        if { $part == "V6" && $m6_height >= 2 * $strap_half } {
          set bounds [[$sbox getBlockVia] getBBox]
          if { [$bounds getDX] == 2 * $strap_half && [$bounds getDY] == 2 * $strap_half } {
            lappend crossings $sbox
          }
          continue
        }
      } elseif { [$sbox getWireShapeType] == "DRCFILL" } {
        set part [[$sbox getTechLayer] getName]
        set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
      } else {
        continue
      }
      if { $part ni {V3 V4 V5 V6 M5 M6} || $rails == {} } {
        continue
      }
      # Group stack parts by their rail, which they sit within two tracks of
      set index [lsearch -sorted -integer -bisect $rails $y]
      set rail [lindex $rails [expr { max($index, 0) }]]
      if { $index + 1 < [llength $rails] && abs([lindex $rails [expr { $index + 1 }]] - $y) < abs($rail - $y) } {
        set rail [lindex $rails [expr { $index + 1 }]]
      }
      if { abs($rail - $y) > [ord::microns_to_dbu 0.1] } {
        continue
      }
      set key [list $net_name $x $rail]
      dict set parts $key $part $sbox
      if { $part == "V6" } {
        dict set stacks $key 1
      }
    }
  }
}
puts "Grid vias: [dict size $stacks] M2 to M7 stacks, [llength $crossings] V6 arrays on the partitions"

# Index the signal nets' metal and cuts from M3 to M6 under the straps
set strap_columns [dict create]
dict for {key found} $stacks {
  set column [expr { [lindex $key 1] / $bucket }]
  foreach i [list [expr { $column - 1 }] $column [expr { $column + 1 }]] {
    dict set strap_columns $i 1
  }
}
set others [dict create]
set layers {M3 M4 M5 M6 V3 V4 V5 V6}
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set indexed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  $path_iterator begin [$net getWire]
  while { [$path_iterator getNextPath $path] } {
    while { [$path_iterator getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set boxes [via_boxes $via [expr { ([$shape xMin] + [$shape xMax]) / 2 }] [expr { ([$shape yMin] + [$shape yMax]) / 2 }]]
      } else {
        set boxes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach box $boxes {
        if { [lindex $box 0] ni $layers } {
          continue
        }
        set keys [shape_buckets {*}$box]
        foreach key $keys {
          dict lappend others $key [lrange $box 1 4]
        }
        if { $keys != {} } {
          incr indexed
        }
      }
    }
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set outline [$inst getBBox]
    lappend partitions [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
  }
}
puts "Grid vias: indexed $indexed signal shapes near the straps"

# Rebuild each stack above V2 with the first of these that no routed wire
# stands in the way of: a V6 bar, then the two square V6 cuts on a short M6 pad,
# each on the nearest M4 and M6 tracks or the next ones, then the M4 pad alone on
# its track. Failing all, only the M3 pad is trimmed to the V2 cuts.
set flush_via [grid_via grid_via34_flush {
  {M3 -48 -17 48 17} {V3 -48 -12 -30 12} {V3 30 -12 48 12} {M4 -59 -12 59 12}
}]
set pitch4 [track_pitch M4]
set pitch6 [track_pitch M6]
set outcomes [dict create bar 0 short 0 m4 0 flush 0]
set touched_before 0
set touched_after 0
dict for {key found} $stacks {
  lassign $key net_name x y
  set stack_parts [dict get $parts $key]
  set swire [[dict get $stack_parts V6] getSWire]
  set shape_type [[dict get $stack_parts V6] getWireShapeType]
  set old_boxes {}
  dict for {part sbox} $stack_parts {
    if { [$sbox isVia] } {
      lappend old_boxes {*}[via_boxes [$sbox getBlockVia] {*}[$sbox getViaXY]]
    } else {
      lappend old_boxes [list $part [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
  set touched [touching $old_boxes]
  incr touched_before $touched
  set dy4 [expr { [nearest_track M4 $y] - $y }]
  set dy6 [expr { [nearest_track M6 $y] - $y }]
  set m4_choices [list $dy4 [expr { $dy4 > 0 ? $dy4 - $pitch4 : $dy4 + $pitch4 }]]
  set m6_choices [list $dy6 [expr { $dy6 > 0 ? $dy6 - $pitch6 : $dy6 + $pitch6 }]]
  set candidates {}
  foreach bar {1 0} {
    foreach m4_dy $m4_choices {
      foreach m6_dy $m6_choices {
        lappend candidates [list [expr { $bar ? "bar" : "short" }] {V3 V4 V5 V6 M5 M6} [stack_vias $m4_dy $m6_dy $bar]]
      }
    }
  }
  foreach m4_dy $m4_choices {
    lappend candidates [list m4 {V3 V4 M5} [stack_vias $m4_dy]]
  }
  set outcome flush
  foreach candidate $candidates {
    lassign $candidate kind replaced vias
    set new_boxes {}
    foreach {name dy boxes} $vias {
      foreach box $boxes {
        lassign $box layer_name xl yl xh yh
        if { $layer_name != "M7" } {
          lappend new_boxes [list $layer_name [expr { $xl + $x }] [expr { $yl + $y + $dy }] [expr { $xh + $x }] [expr { $yh + $y + $dy }]]
        }
      }
    }
    if { [blocked $new_boxes $old_boxes] } {
      continue
    }
    foreach part $replaced {
      if { [dict exists $stack_parts $part] } {
        odb::dbSBox_destroy [dict get $stack_parts $part]
      }
    }
    foreach {name dy boxes} $vias {
      odb::dbSBox_create $swire [grid_via $name $boxes] $x [expr { $y + $dy }] $shape_type
    }
    set outcome $kind
    break
  }
  if { $outcome == "flush" } {
    incr touched_after $touched
  }
  if { $outcome == "flush" && [dict exists $stack_parts V3] } {
    set old_v3 [dict get $stack_parts V3]
    if { [[$old_v3 getBlockVia] getName] != "grid_via34_flush" && [lindex [$old_v3 getViaXY] 1] == $y } {
      odb::dbSBox_destroy $old_v3
      odb::dbSBox_create $swire $flush_via $x $y $shape_type
    }
  }
  dict incr outcomes $outcome
}
puts "Grid vias: stacks rebuilt with a V6 bar [dict get $outcomes bar], with square V6 cuts\
  [dict get $outcomes short], with the M4 pad alone [dict get $outcomes m4], M3 pad trimmed only\
  [dict get $outcomes flush]"
puts "Grid vias: stacks that touch a routed wire of another net, $touched_before before and $touched_after after"

# Turn the square V6 arrays where the M7 straps cross the partitions' M6
# straps into seven bars, each as wide as the strap
set crossing_via [grid_via grid_via67_crossing [list \
  [list M6 -$strap_half -$strap_half $strap_half $strap_half] \
  {*}[lmap row {-234 -156 -78 0 78 156 234} {
    list V6 -$strap_half [expr { $row - 16 }] $strap_half [expr { $row + 16 }]
  }] \
  [list M7 -$strap_half -261 $strap_half 261]]]
foreach sbox $crossings {
  set swire [$sbox getSWire]
  lassign [$sbox getViaXY] x y
  set shape_type [$sbox getWireShapeType]
  odb::dbSBox_destroy $sbox
  odb::dbSBox_create $swire $crossing_via $x $y $shape_type
}
puts "Grid vias: [llength $crossings] partition crossings now use V6 bars"
