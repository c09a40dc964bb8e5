# Trunk given back after the detailed route

# Give the held trunk its wires back, and stop where one is broken or misses a pin
if { [info exists ::route_trunk] } {
  ::trunk_thaw_all
  set broken {}
  foreach net $::route_trunk {
    lassign [::trunk_check_net $net] missing pieces
    if { [llength $missing] || $pieces != 1 } {
      lappend broken [$net getName]
    }
  }
  if { [llength $broken] } {
    utl::error FLW 986 "route: trunk nets broken after the route: $broken"
  }
  puts "route: [llength $::route_trunk] trunk nets given back whole"
  unset ::route_trunk
}
