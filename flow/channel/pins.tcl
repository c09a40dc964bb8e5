# Partition pins on the spine edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set pin_length $::env(CHANNEL_PIN_LENGTH)

# Sort names by interface and then by bus bit. Broadcast runs west, flush east, and the rest lies between in the
# order of its prefixes, with data buses at the outer ends.
set middle_order {ev_ cpl_ clk rst_n scan_en test_mode scan_in scan_out ring_clk ring_rst_n ring_in_ ring_out_}
proc pin_sort_key {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [format "%s %05d" $base $bit]
  }
  return [format "%s %05d" $name 0]
}

set west {}
set east {}
set middle {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match bc_* $name]} {
    lappend west [list [expr {[string match bc_data* $name] ? 0 : 1}] [pin_sort_key $name] $name]
  } elseif {[string match fl_* $name]} {
    lappend east [list [expr {[string match fl_data* $name] ? 1 : 0}] [pin_sort_key $name] $name]
  } else {
    set rank [llength $middle_order]
    for {set i 0} {$i < [llength $middle_order]} {incr i} {
      if {[string match "[lindex $middle_order $i]*" $name]} {
        set rank $i
        break
      }
    }
    if {$rank == [llength $middle_order]} {
      puts "pins: $name belongs to no interface, placed after the ring"
    }
    lappend middle [list $rank [pin_sort_key $name] $name]
  }
}
set ordered {}
foreach group [list $west $middle $east] {
  foreach entry [lsort -index 0 -integer [lsort -index 1 $group]] {
    lappend ordered [lindex $entry 2]
  }
}

# Collect slots on the track grids: M3 every 6 tracks and M5 every 6 tracks, 0.5 um from the corners.
# An M5 slot within 0.2 um of a power strap's centre is dropped, since the straps reach the core's north edge.
lassign $::env(CHANNEL_M5_STRAPS) strap_width strap_pitch vdd_centre vss_centre
set slots {}
set limit [expr {$die_width - 0.5}]
for {set i 0} {[set x [expr {(9 + 216 * $i) / 1000.0}]] < $limit} {incr i} {
  if {$x > 0.5} {
    lappend slots [list $x M3 0.018]
  }
}
for {set i 0} {[set x [expr {(156 + 288 * $i) / 1000.0}]] < $limit} {incr i} {
  set clear [expr {$x > 0.5}]
  foreach centre [list $vdd_centre $vss_centre] {
    set phase [expr {fmod($x - $centre + 100 * $strap_pitch, $strap_pitch)}]
    if {$phase < 0.2 || $phase > $strap_pitch - 0.2} {
      set clear 0
    }
  }
  if {$clear} {
    lappend slots [list $x M5 0.024]
  }
}
set slots [lsort -real -index 0 $slots]

# spread the pins evenly over the slots
set count [llength $ordered]
set free [llength $slots]
if {$count > $free} {
  utl::error FLW 901 "pins: $count pins but only $free slots on the north edge"
}
set used {M3 0 M5 0}
for {set i 0} {$i < $count} {incr i} {
  set index [expr {$count > 1 ? int(round($i * ($free - 1) / double($count - 1))) : 0}]
  lassign [lindex $slots $index] x layer width
  place_pin -pin_name [lindex $ordered $i] -layer $layer -location [list $x $die_top] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  dict incr used $layer
}
puts "pins: $count placed on the north edge from [lindex $slots 0 0] to [lindex $slots end 0] um,\
  [dict get $used M3] on M3 and [dict get $used M5] on M5, from $free slots"
