# Trunk through the detailed route

# Give the router the straight trunk nets as ordinary nets on guides drawn
# from their own wires (TOP_TRUNK_ROUTE_HOLD 0), so that it judges every rule
# against them, or hold them as fixed stand-ins (1), which it judges its
# neighbours against instead; flow/top/route_thaw.tcl gives held wires back.
# A trunk net that the balance gave up to the global router has no wire here
# and is routed as usual.
if { [info exists ::env(TOP_TRUNK)] && $::env(TOP_TRUNK) } {
  source $::env(ZAE_ROOT)/flow/top/trunk_hold.tcl
  set trunk [lmap net [::trunk_nets] { expr { [$net getWire] == "NULL" ? [continue] : $net } }]
  if { !([info exists ::env(TOP_TRUNK_ROUTE_HOLD)] && $::env(TOP_TRUNK_ROUTE_HOLD)) } {
    # The router starts every net from its guides, so the old wires go, and
    # the route is the router's own
    puts "route: [llength $trunk] trunk nets routed on [::trunk_guides $trunk] guides drawn from their wires"
    foreach net $trunk {
      odb::dbWire_destroy [$net getWire]
    }
  } else {
    set ::route_trunk $trunk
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
}
