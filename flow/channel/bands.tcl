# Free M6 bands for the top

# find the M6 tracks
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set tracks [[$block findTrackGrid $layer] getGridY]

# Of every 96 M6 tracks the partition uses the first 64 and keeps the other 32 free, since the top runs its broadcast
# and flush returns over them. Each free band gets a routing obstruction that covers its wires exactly, with the
# minimum width as its rule width, so the partition keeps the tracks on both sides.
lassign $::env(CHANNEL_M6_BAND) period used
set half [expr {[$layer getWidth] / 2}]
set count 0
for {set first $used} {$first < [llength $tracks]} {incr first $period} {
  set last [expr {min($first + $period - $used, [llength $tracks]) - 1}]
  set bottom [expr {[lindex $tracks $first] - $half}]
  set top [expr {[lindex $tracks $last] + $half}]
  set obstruction [odb::dbObstruction_create $block $layer [$die xMin] $bottom [$die xMax] $top]
  $obstruction setEffectiveWidth [$layer getWidth]
  incr count
}
puts "bands: $count free M6 bands of [expr {$period - $used}] tracks in [llength $tracks] tracks"
