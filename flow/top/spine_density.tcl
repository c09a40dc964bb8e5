# Spine crowding

source [file join [file dirname [info script]] numbers.tcl]
set block [ord::get_db_block]
lassign $fp_spine - spine_ly - spine_uy
lassign $::env(TOP_CROWDED_SPAN) left right
set low [ord::microns_to_dbu $spine_ly]
set high [ord::microns_to_dbu $spine_uy]
set left [ord::microns_to_dbu $left]
set right [ord::microns_to_dbu $right]

# Cap the cell density where the buses between the columns cross the zone
# map. The detailed router left most of its violations there with the
# placer's density of 0.55.
set blockage [odb::dbBlockage_create $block $left $low $right $high]
$blockage setMaxDensity $::env(TOP_CROWDED_DENSITY)

# Find the tap cells, which a keep-out must not cover
set taps {}
foreach inst [$block getInsts] {
  if { [$inst isFixed] && [[$inst getMaster] getType] != "BLOCK" } {
    set box [$inst getBBox]
    if { [$box yMax] > $low && [$box yMin] < $high } {
      lappend taps [list [$box xMin] [$box xMax]]
    }
  }
}
set taps [lsort -unique $taps]

# Keep cells off the M7 straps in the span. Each strap stands on a stack of
# vias down to every M2 rail, whose M3 and M4 pads close the tracks under it,
# so a cell there can reach its pins only along M2.
set keepout [ord::microns_to_dbu $::env(TOP_STRAP_KEEPOUT)]
set count 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] != "M7" } {
        continue
      }
      set from [expr { [$box xMin] - $keepout }]
      set to [expr { [$box xMax] + $keepout }]
      if { $to <= $left || $from >= $right || [$box yMax] < $high || [$box yMin] > $low } {
        continue
      }

      # Split the keep-out round each tap column in it
      set pieces [list [list $from $to]]
      foreach tap $taps {
        lassign $tap tap_left tap_right
        set next {}
        foreach piece $pieces {
          lassign $piece start end
          if { $tap_right <= $start || $tap_left >= $end } {
            lappend next $piece
            continue
          }
          if { $tap_left > $start } {
            lappend next [list $start $tap_left]
          }
          if { $tap_right < $end } {
            lappend next [list $tap_right $end]
          }
        }
        set pieces $next
      }
      foreach piece $pieces {
        lassign $piece start end
        odb::dbBlockage_create $block $start $low $end $high
        incr count
      }
    }
  }
}
puts [format "spine: density capped at %d%% from x %.1f to %.1f um, %d keep-outs on the M7 straps" \
  $::env(TOP_CROWDED_DENSITY) [ord::dbu_to_microns $left] [ord::dbu_to_microns $right] $count]
