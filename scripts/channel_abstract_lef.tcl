# LEF abstract of the placed channel partition

set out $::env(CHANNEL_ABSTRACT_DIR)
file mkdir $out
read_db $::env(CHANNEL_ABSTRACT_DB)

# Find the free M6 bands and the used ones between them. The used bands are blocked up to half a track pitch
# from the free ones, at the minimum rule width, so the top keeps all 32 tracks of each band.
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M6]
set gap [expr {[$layer getPitch] - [$layer getWidth]}]
set free {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer} {
    lappend free [list [$box yMin] [$box yMax]]
  }
}
set used {}
set bottom [$die yMin]
foreach band [lsort -integer -index 0 $free] {
  lappend used [list $bottom [expr {[lindex $band 0] - $gap}]]
  set bottom [expr {[lindex $band 1] + $gap}]
}
if {$bottom < [$die yMax]} {
  lappend used [list $bottom [$die yMax]]
}

# Find the strip of M5 that holds the signal pins, a micron deeper than the deepest pin
set pin_layer [[ord::get_db_tech] findLayer M5]
set strip [$die yMax]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer} {
        set strip [expr {min($strip, [$box yMin])}]
      }
    }
  }
}
set strip [expr {max([$die yMin], $strip - [ord::microns_to_dbu 1.0])}]

# Keep M1 to M4 and the M5 pin strip in the LEF. FastRoute takes half of the layer above a block's obstruction,
# and all of the top routing layer above one on the layer below it, so the rest of M5 and the used M6 bands go to
# the top as routing obstructions instead; in the LEF they would close M7 and half of each free M6 band.
proc microns {args} {
  lmap value $args {format %.3f [ord::dbu_to_microns $value]}
}
set width [$die xMax]
set height [$die yMax]
set obs "  OBS\n"
foreach name {M1 M2 M3 M4} {
  append obs "    LAYER $name ;\n      RECT [microns 0 0 $width $height] ;\n"
}
append obs "    LAYER M5 ;\n      RECT [microns 0 $strip $width $height] ;\n"
append obs "  END\n"

# Write the top's share as a list of layer, rule width and rectangle in the partition's own coordinates
set handle [open $out/zae_channel_blockages.tcl w]
puts $handle "# Routing obstructions over a partition, written by scripts/channel_abstract_lef.tcl"
puts $handle "set partition_blockages {"
puts $handle "  {M5 0 [microns 0 0 $width $strip]}"
foreach band $used {
  puts $handle "  {M6 [microns [$layer getWidth]] [microns 0 [lindex $band 0] $width [lindex $band 1]]}"
}
puts $handle "}"
close $handle

set raw $out/zae_channel_bloated.lef
write_abstract_lef -bloat_occupied_layers $raw
set handle [open $raw]
set text [read $handle]
close $handle
file delete $raw
if {![regsub {  OBS\n.*?\n  END\n} $text $obs text]} {
  utl::error FLW 950 "abstract: no OBS section in the written LEF"
}
set handle [open $out/zae_channel.lef w]
puts -nonewline $handle $text
close $handle
puts "abstract: wrote $out/zae_channel.lef and zae_channel_blockages.tcl, [llength $free] free M6 bands open"
