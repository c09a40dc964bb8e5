# Page bank SRAMs against the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [expr {round(0.048 * $dbu)}]
proc snap {microns dbu grid} {
  return [expr {int(round($microns * $dbu / $grid)) * $grid}]
}

# find the SRAMs by master and by their index in the page bank
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {u_sram_(\d+)} [$inst getName] -> index]} {
    utl::error FLW 910 "macros: [$inst getName] is not a page bank SRAM u_sram_N"
  }
  dict set srams $index $inst
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3}} {
  utl::error FLW 911 "macros: expected u_sram_0 to u_sram_3, found [lsort [dict keys $srams]]"
}

# Face each bank's pair across its register channel: the even SRAM in MY has its pins on its east edge, the odd
# one in R0 on its west edge. Bank 0 stands at the west margin and bank 1 mirrors it at the east margin.
set sram_width [[[dict get $srams 0] getMaster] getWidth]
set margin [snap $::env(CHANNEL_SRAM_MARGIN) $dbu $grid]
set channel [snap $::env(CHANNEL_SRAM_CHANNEL) $dbu $grid]
set west [expr {([$core xMin] + $margin) / $grid * $grid}]
set east [expr {([$core xMax] - $margin - $sram_width) / $grid * $grid}]
set pair [expr {$sram_width + $channel}]
set places [list \
  0 [list $west MY] \
  1 [list [expr {$west + [snap [expr {$pair / double($dbu)}] $dbu $grid]}] R0] \
  2 [list [expr {$east - [snap [expr {$pair / double($dbu)}] $dbu $grid]}] MY] \
  3 [list $east R0]]

# Move each SRAM by up to 1.5 um so that neither its edges nor the ends of the rows around it cut an M5 strap, which
# would lose its vias there.
set halo [expr {round([lindex $::env(MACRO_ROWS_HALO_X) 0] * $dbu)}]
proc clear_of_straps {edges dbu} {
  lassign $::env(CHANNEL_M5_STRAPS) width pitch vdd_centre vss_centre
  foreach edge $edges {
    foreach centre [list $vdd_centre $vss_centre] {
      set phase [expr {fmod($edge / double($dbu) - $centre + 100 * $pitch, $pitch)}]
      set reach [expr {$width / 2.0 + 0.1}]
      if {$phase < $reach || $phase > $pitch - $reach} {
        return 0
      }
    }
  }
  return 1
}

# place them on the 0.048 um grid, which puts the SRAM pins on M4 tracks
set bottom [expr {int(ceil([$core yMin] / double($grid))) * $grid}]
dict for {index place} $places {
  lassign $place nominal orient
  set x $nominal
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15} {
    set trial [expr {$nominal + $step * $grid}]
    set edges [list [expr {$trial - $halo}] $trial [expr {$trial + $sram_width}] [expr {$trial + $sram_width + $halo}]]
    if {[clear_of_straps $edges $dbu]} {
      set x $trial
      break
    }
  }
  set inst [dict get $srams $index]
  $inst setOrient $orient
  $inst setLocation $x $bottom
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
