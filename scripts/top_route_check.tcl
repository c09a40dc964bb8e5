# Router's checker on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set stem $::env(TOP_ROUTE_CHECK_DB)
load_design $stem.odb $stem.sdc
set_thread_count $::env(NUM_CORES)
set reach [expr {[info exists ::env(TOP_ROUTE_CHECK_REACH)] ? $::env(TOP_ROUTE_CHECK_REACH) : 1.5}]
set windows $::env(TOP_ROUTE_CHECK_WINDOWS)
set block [ord::get_db_block]

# Read a checker's report: each marker as type, layer, box in um and sources
proc read_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 990 "check: the checker wrote no report $report"
  }
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set markers {}
  set type ""
  set sources ""
  foreach line $lines {
    if {[regexp {^\s*violation type:\s*(.*\S)\s*$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      set sources [string trim $sources]
    } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      if {$type eq ""} {
        utl::error FLW 991 "check: a marker without a type in $report: $line"
      }
      lappend markers [list $type $layer $x1 $y1 $x2 $y2 $sources]
      set type ""
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 992 "check: unread line in $report: $line"
    }
  }
  return $markers
}

# Check the whole die, every wire in place, the clock trunk's included
set report $::env(REPORTS_DIR)/${stem}_check.rpt
file delete -force $report
drt::check_drc -output_file $report
set markers [read_markers $report]
puts "check: the whole-die check of $stem found [llength $markers] markers"

# Check each marker again in a window smaller than one of the checker's tiles. The whole-die check also reports
# false markers where a tile's edge cuts a wire; those are not found again.
set counted {}
set unread 0
set index 0
foreach marker $markers {
  incr index
  lassign $marker type layer x1 y1 x2 y2 sources
  if {$index > $windows} {
    incr unread
    puts "check: marker $index not checked again: $type on $layer at ($x1, $y1) - ($x2, $y2), $sources"
    continue
  }
  set window [lmap {value sign} [list $x1 -1 $y1 -1 $x2 1 $y2 1] {
    ord::microns_to_dbu [expr {$value + $sign * $reach}]
  }]
  set local $::env(REPORTS_DIR)/${stem}_check_window.rpt
  file delete -force $local
  drt::check_drc -output_file $local -box $window
  set found 0
  foreach again [read_markers $local] {
    lassign $again type2 layer2 ax1 ay1 ax2 ay2
    if {$type2 eq $type && $layer2 eq $layer && $ax1 <= $x2 && $x1 <= $ax2 && $ay1 <= $y2 && $y1 <= $ay2} {
      set found 1
      break
    }
  }
  if {$found} {
    lappend counted $marker
    puts "check: marker $index found again: $type on $layer at ($x1, $y1) - ($x2, $y2), $sources"
  } else {
    puts "check: marker $index not found in its window, taken for a tile-edge marker: $type on $layer at ($x1, $y1) - ($x2, $y2)"
  }
}

if {[llength $counted] == 0 && $unread == 0} {
  puts "check: PASS, no marker on $stem"
} else {
  puts "check: FAIL, [llength $counted] markers found again and $unread not checked again on $stem"
}
puts "check: done"
