# Trunk held through the detailed route

# Hold the straight trunk's wires as fixed shapes, since the detailed router
# moves every ordinary net that it sees. A trunk net that the balance gave up
# to the global router has no wire here and is routed as usual.
if { [info exists ::env(TOP_TRUNK)] && $::env(TOP_TRUNK) } {
  source $::env(ZAE_ROOT)/flow/top/trunk_hold.tcl
  set ::route_trunk [lmap net [::trunk_nets] { expr { [$net getWire] == "NULL" ? [continue] : $net } }]
  puts "route: [llength $::route_trunk] trunk nets held, [::trunk_hold $::route_trunk] obstructions"

  # Drop the held nets' guides. The global router's check for routes read
  # them for a net with no wire left and stopped on signal 11.
  foreach net $::route_trunk {
    $net clearGuides
  }

  # Clear the stored access points. With them, the router stopped as it wrote
  # its new access points back on a pin of a held net in the ECO.
  set indices {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set indices [$inst getMaster] [$inst getPinAccessIdx] 1
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  dict for {master used} $indices {
    foreach index [dict keys $used] {
      if { $index >= 0 } {
        $master clearPinAccess $index
      }
    }
  }
}
