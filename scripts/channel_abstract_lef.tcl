# LEF abstract of the placed channel partition

set out $::env(CHANNEL_ABSTRACT_DIR)
file mkdir $out
read_db $::env(CHANNEL_ABSTRACT_DB)

# Write the LEF with every layer blocked, then open the free M6 bands again. The used bands are blocked up to
# half a track pitch from the free ones, at the minimum rule width, so the top keeps all 32 tracks of each band.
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
set whole [format "%.3f %.3f %.3f %.3f" 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set obs "  OBS\n"
foreach name {M1 M2 M3 M4 M5} {
  append obs "    LAYER $name ;\n      RECT $whole ;\n"
}
append obs [format "    LAYER M6 DESIGNRULEWIDTH %.3f ;\n" [ord::dbu_to_microns [$layer getWidth]]]
foreach band $used {
  append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" 0 [ord::dbu_to_microns [lindex $band 0]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [lindex $band 1]]]
}
append obs "  END\n"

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
puts "abstract: wrote $out/zae_channel.lef, [llength $free] free M6 bands open"
