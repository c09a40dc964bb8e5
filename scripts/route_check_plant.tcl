# Planted short for the route check

# Copy TOP_ROUTE_CHECK_DB with one fault added: a wire of a new net on M2 a few nanometres beside the first long M2
# wire piece of a signal net, which breaks spacing and shorts to what it crosses. Written as <db>_planted.
source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(TOP_ROUTE_CHECK_DB)
load_design $stem.odb $stem.sdc
source $::env(ZAE_ROOT)/flow/top/trunk_hold.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find a long M2 piece
set victim ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach group [::trunk_wire_boxes $net] {
    lassign [lindex $group 0] layer x1 y1 x2 y2
    if {[llength $group] == 1 && $layer eq "M2" && $x2 - $x1 > 2000} {
      set victim $net
      break
    }
  }
  if {$victim ne ""} {
    break
  }
}
if {$victim eq ""} {
  utl::error FLW 993 "plant: no M2 wire piece over 2 um in $stem"
}

# Draw the new net's wire 6 nm above it
set net [odb::dbNet_create $block planted_short]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M2] ROUTED
set y [expr {($y1 + $y2) / 2 + ($y2 - $y1) + 6}]
$encoder addPoint [expr {$x1 + 200}] $y
$encoder addPoint [expr {$x2 - 200}] $y
$encoder end
orfs_write_db $::env(RESULTS_DIR)/${stem}_planted.odb
file copy -force $::env(RESULTS_DIR)/$stem.sdc $::env(RESULTS_DIR)/${stem}_planted.sdc
puts [format "plant: wire of planted_short beside %s on M2 at y = %.3f um, from %.3f to %.3f um" [$victim getName] \
  [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {$x1 + 200}]] [ord::dbu_to_microns [expr {$x2 - 200}]]]
