# Supply via stacks in the router's last violations

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Read the router's violations. Each names its two sources and a box on one layer.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  # the router writes no report when it ends clean, which its log then says
  set handle [open $::env(LOG_DIR)/5_2_route.log]
  set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
  close $handle
  if {[llength $counts] == 0 || [lindex $counts end] != 0} {
    utl::error FLW 960 "repair: no violation report $report, and the router's log does not end clean"
  }
  set report /dev/null
}
set handle [open $report]
set lines [split [read $handle] "\n"]
close $handle
set violations {}
set sources {}
foreach line $lines {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> text]} {
    set sources [regsub -all {net:} $text {}]
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    lappend violations [list $sources $layer $x1 $y1 $x2 $y2]
  } elseif {[string match "violation type:*" $line] || [string trim $line] eq ""} {
    continue
  } else {
    utl::error FLW 961 "repair: unread line in $report: $line"
  }
}
puts "repair: [llength $violations] violations in the router's report"

# Remove the whole M2 to M5 stack of a supply net that a violation touches on M3 or M4. The rail keeps its
# feed through the stacks either side, 2.88 um away.
proc via_bottom {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

proc stack_vias {net} {
  set vias {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] && [via_bottom $shape] in {M2 M3 M4}} {
        lappend vias $shape
      }
    }
  }
  return $vias
}

# Non-via supply shapes on M3 or M4 that a box touches and that are under 1 um in both directions: the stack's own
# pads, which stay behind unconnected once its cuts are gone.
proc stack_pads {net xl yl xh yh} {
  set limit [ord::microns_to_dbu 1.0]
  set pads {}
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M3 M4}} {
        continue
      }
      if {[$shape xMax] < $xl || [$shape xMin] > $xh || [$shape yMax] < $yl || [$shape yMin] > $yh} {
        continue
      }
      if {[$shape getDX] < $limit && [$shape getDY] < $limit} {
        lappend pads $shape
      }
    }
  }
  return $pads
}

set block [ord::get_db_block]

# The repair writes the database that it reads, and marks it with what it removed. On a marked database the
# stacks are gone while the router's report still names them, so only pads left behind are looked for.
set mark [odb::dbStringProperty_find $block zae_route_repair]
set done {}
if {$mark ne "NULL"} {
  foreach line [split [$mark getValue] "\n"] {
    puts "repair: already in the database: $line"
    lappend done $line
  }
}

set margin [ord::microns_to_dbu 0.05]
set removed 0
set unmended 0
foreach violation $violations {
  lassign $violation names layer x1 y1 x2 y2
  set before $removed
  set xl [expr {[ord::microns_to_dbu $x1] - $margin}]
  set yl [expr {[ord::microns_to_dbu $y1] - $margin}]
  set xh [expr {[ord::microns_to_dbu $x2] + $margin}]
  set yh [expr {[ord::microns_to_dbu $y2] + $margin}]
  foreach name $names {
    set net [$block findNet $name]
    if {$layer ni {M3 M4} || $net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }

    # find each stack's centre from its vias near the violation
    set centres {}
    foreach shape [stack_vias $net] {
      if {[$shape xMax] < $xl || [$shape xMin] > $xh || [$shape yMax] < $yl || [$shape yMin] > $yh} {
        continue
      }
      lappend centres [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    }

    # remove every cut of those stacks
    foreach centre [lsort -unique $centres] {
      lassign $centre cx cy
      foreach shape [stack_vias $net] {
        if {[$shape xMin] > $cx || [$shape xMax] < $cx || [$shape yMin] > $cy || [$shape yMax] < $cy} {
          continue
        }
        set line [format "%s via from %s at (%.3f, %.3f) removed" $name [via_bottom $shape] \
          [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
        puts "repair: $line"
        lappend done $line
        odb::dbSBox_destroy $shape
        incr removed
      }
    }

    # then the pads that they leave at the violation
    foreach shape [stack_pads $net $xl $yl $xh $yh] {
      set line [format "%s pad on %s at (%.3f, %.3f) - (%.3f, %.3f) removed" $name [[$shape getTechLayer] getName] \
        [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]] \
        [ord::dbu_to_microns [$shape xMax]] [ord::dbu_to_microns [$shape yMax]]]
      puts "repair: $line"
      lappend done $line
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
  if {$removed == $before && $mark eq "NULL"} {
    puts "repair: violation on $layer between $names is not at a supply stack"
    incr unmended
  }
}
puts "repair: $removed supply shapes removed"
if {$unmended > 0} {
  utl::error FLW 962 "repair: $unmended of the router's violations lie at no supply stack"
}

# Each violation lay between a signal wire and a supply stack on M3 or M4, and that stack is gone with every cut
# and pad, so no wire is moved and no routing runs again: the router, run again on the routed block, starts over
# from its guides. Sign-off's rule deck judges the result, and the final report's connectivity check the grid.
if {$mark eq "NULL"} {
  odb::dbStringProperty_create $block zae_route_repair [join $done "\n"]
} else {
  $mark setValue [join $done "\n"]
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
puts "repair: done"
