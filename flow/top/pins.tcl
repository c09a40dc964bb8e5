# Top pin placement

source [file join [file dirname [info script]] numbers.tcl]
set block [ord::get_db_block]
lassign $fp_die die_lx die_ly die_ux die_uy

# Sort ports by interface, then by name and bit
proc port_key {name order} {
  set rank [llength $order]
  foreach prefix $order {
    if { [string match $prefix* $name] } {
      set rank [lsearch $order $prefix]
      break
    }
  }
  set bit 0
  regexp {^(.*)\[(\d+)\]$} $name -> name bit
  return [format "%02d %s %05d" $rank $name $bit]
}

proc by_interface {names order} {
  set keyed {}
  foreach name $names {
    lappend keyed [list [port_key $name $order] $name]
  }
  set sorted {}
  foreach item [lsort -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Snap a coordinate to the nearest track of a layer
proc on_track {value layer} {
  set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]
  if { [[[ord::get_db_tech] findLayer $layer] getDirection] == "HORIZONTAL" } {
    set grid [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  }
  set dbu [ord::microns_to_dbu $value]
  set best [lindex $grid 0]
  foreach track $grid {
    if { abs($track - $dbu) < abs($best - $dbu) } {
      set best $track
    }
  }
  return [ord::dbu_to_microns $best]
}

# Sort the ports by edge
set west {}
set east {}
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  switch -glob -- $name {
    host_* - cpl_* { lappend west $name }
    dram_* { lappend east $name }
    pgm_* { lappend north $name }
    default { lappend south $name }
  }
}
set west [by_interface $west {host_cmd host_data cpl}]
set east [by_interface $east {dram_aw dram_w dram_b}]
set north [by_interface $north {pgm}]

# Spread the west and east ports over the span centred on the spine, M4 and M6 in turn
lassign $fp_side_span span_ly span_uy
foreach {edge names x} [list west $west $die_lx east $east $die_ux] {
  set count [llength $names]
  set step [expr { ($span_uy - $span_ly) / $count }]
  set index 0
  foreach name $names {
    set layer [expr { $index % 2 ? "M6" : "M4" }]
    set y [on_track [expr { $span_ly + ($index + 0.5) * $step }] $layer]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list 0.5 [expr { $layer == "M4" ? 0.024 : 0.032 }]] -force_to_die_boundary
    incr index
  }
  puts "Placed $count pins on the $edge edge from $span_ly to $span_uy um"
}

# Keep M7 pins off the top's M7 straps
set m7_pitch [dict get $fp_m7 pitch]
set m7_keep [expr { [dict get $fp_m7 width] / 2 + 0.2 }]
proc vertical_layer {x preferred pitch keep offsets} {
  if { $preferred == "M7" } {
    foreach offset $offsets {
      set phase [expr { fmod($x - $offset + 100 * $pitch, $pitch) }]
      if { $phase < $keep || $pitch - $phase < $keep } {
        return M5
      }
    }
  }
  return $preferred
}

# Place a row of vertical pins centred on x, at 0.5 um, M5 and M7 in turn
proc pin_row {names centre y skip pitch keep offsets} {
  set count [llength $names]
  set slot [expr { -($count / 2) }]
  foreach name $names {
    while { [lsearch $skip $slot] >= 0 } {
      incr slot
    }
    set x [expr { $centre + 0.5 * $slot }]
    set layer [vertical_layer $x [expr { $slot % 2 ? "M7" : "M5" }] $pitch $keep $offsets]
    set x [on_track $x $layer]
    place_pin -pin_name $name -layer $layer -location [list $x $y] \
      -pin_size [list [expr { $layer == "M5" ? 0.024 : 0.032 }] 0.5] -force_to_die_boundary
    incr slot
  }
}
set m7_offsets [list [dict get $fp_m7 VDD] [dict get $fp_m7 VSS]]

# Place the event pins over the middle channel
pin_row $north $fp_middle $die_uy {} $m7_pitch $m7_keep $m7_offsets
puts "Placed [llength $north] pins on the north edge at x $fp_middle um"

# Put clk and ring_clk at the middle of the south edge
place_pin -pin_name clk -layer M7 -location [list [on_track [expr { $fp_middle - 1.0 }] M7] $die_ly] \
  -pin_size {0.064 0.5} -force_to_die_boundary
place_pin -pin_name ring_clk -layer M7 -location [list [on_track [expr { $fp_middle + 1.0 }] M7] $die_ly] \
  -pin_size {0.064 0.5} -force_to_die_boundary

# Send each other south port to the channel nearest the partitions it serves:
# columns 0 and 1 use the west channel, 2 and 3 the east one, and ports of the
# top's own logic or of several columns use the middle one.
set groups [dict create 0 {} 1 {} 2 {}]
foreach name [lsort -dictionary $south] {
  if { $name in {clk ring_clk} } {
    continue
  }
  set columns {}
  set net [[$block findBTerm $name] getNet]
  set top_logic 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] == "zae_channel" } {
      regexp {(\d+)\D*$} [$inst getName] -> index
      lappend columns [expr { $index % 4 }]
    } else {
      set top_logic 1
    }
  }
  set columns [lsort -unique $columns]
  if { $top_logic || [llength $columns] != 1 } {
    dict lappend groups 1 $name
  } else {
    dict lappend groups [expr { [lindex $columns 0] < 2 ? 0 : 2 }] $name
  }
}
foreach channel {0 1 2} {
  lassign [lindex $fp_channels $channel] channel_lx
  lassign [lindex $fp_channels $channel] - - channel_ux
  set centre [expr { ($channel_lx + $channel_ux) / 2 }]
  set skip [expr { $channel == 1 ? {-2 -1 0 1 2} : {} }]
  pin_row [dict get $groups $channel] $centre $die_ly $skip $m7_pitch $m7_keep $m7_offsets
  puts "Placed [llength [dict get $groups $channel]] pins on the south edge at x $centre um"
}

# Stop if any port was left without a place
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    error "port [$bterm getName] has no place"
  }
}
