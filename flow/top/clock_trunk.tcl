# Clock trunks

source [file join [file dirname [info script]] numbers.tcl]
set block [ord::get_db_block]

# Estimate clock wires on M5, which the trunks and the tree use, instead of
# the platform's default, which is about three times as resistive
set_wire_rc -clock -layer M5

set ::trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
if { $::trunk_master == "NULL" } {
  error "clock: no BUFx12f_ASAP7_75t_R in the library"
}

# Note where the fixed cells stand in each row, so that a trunk buffer
# never lands on a tap cell or on another trunk buffer
set ::fixed_spans [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] && [[$inst getMaster] getType] != "BLOCK" } {
    set box [$inst getBBox]
    dict lappend ::fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Keep the trunk buffers off the placement blockages as well
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin] } {
      dict lappend ::fixed_spans [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Put a cell on the free site nearest x, y in um, in that row's orientation
proc place_on_row {inst x y} {
  set block [ord::get_db_block]
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 1e18
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box xMax] - [$box xMin] < $width || abs([$box yMin] - $y) > 5000 } {
      continue
    }
    set site [$row getSpacing]
    set spans [expr { [dict exists $::fixed_spans [$box yMin]] ? [dict get $::fixed_spans [$box yMin]] : {} }]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12} {
      set column [expr { round(($x - [$box xMin]) / double($site)) + $step * int(ceil($width / double($site))) }]
      set row_x [expr { [$box xMin] + $column * $site }]
      if { $row_x < [$box xMin] || $row_x + $width > [$box xMax] } {
        continue
      }
      set free 1
      foreach span $spans {
        if { $row_x < [lindex $span 1] && [lindex $span 0] < $row_x + $width } {
          set free 0
          break
        }
      }
      if { !$free } {
        continue
      }
      set distance [expr { abs($row_x - $x) + abs([$box yMin] - $y) }]
      if { $distance < $best_distance } {
        set best_distance $distance
        set best [list $row_x [$box yMin] [$row getOrient]]
      }
      break
    }
  }
  if { $best == "" } {
    error "clock: no free site for [$inst getName] near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  lassign $best row_x row_y orient
  $inst setOrient $orient
  $inst setLocation $row_x $row_y
  dict lappend ::fixed_spans $row_y [list $row_x [expr { $row_x + $width }]]
}

# Put one trunk buffer at x, y in um, driven by net_in, and return its output
# net. Its place is held, and legalization moves the cells under it instead.
proc trunk_buffer {name x y net_in} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::trunk_master $name]
  place_on_row $inst $x $y
  $inst setPlacementStatus FIRM
  set net_out [odb::dbNet_create $block "${name}_out"]
  $net_out setSigType CLOCK
  [$inst findITerm A] connect $net_in
  [$inst findITerm Y] connect $net_out
  return $net_out
}

# Centre of a pin in um
proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

lassign $fp_spine - spine_ly - spine_uy
set spine_y [expr { ($spine_ly + $spine_uy) / 2 }]
lassign $fp_core - core_ly
set tree_nets {}

foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  set port_net [$port getNet]

  # Find each column's partition pin x, from the south and north copies alike
  set column_x [dict create]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] == "zae_channel" } {
      regexp {(\d+)\D*$} [$inst getName] -> index
      dict lappend column_x [expr { $index % 4 }] [lindex [pin_centre $iterm] 0]
    }
    lappend sinks $iterm
  }
  if { [dict size $column_x] != 4 } {
    error "clock: $clock reaches [dict size $column_x] partition columns, not 4"
  }
  set taps_x {}
  foreach column {0 1 2 3} {
    set xs [dict get $column_x $column]
    lappend taps_x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  }

  # Give a clock gate whose registers spread over more than 80 um of the spine
  # a copy for each other column whose tap lies nearer to some of them, among
  # those registers. A broadcast stage's registers spread over 190 um, and the
  # tree builder's leaf for the far ones of column 1 came 79 ps after the next
  # latest register. Gates of a narrower spread keep one tree.
  set copy_span 80.0
  set copies 0
  foreach iterm $sinks {
    set gate [$iterm getInst]
    set master [$gate getMaster]
    if { ![string match ICG* [$master getName]] } {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    set groups [dict create]
    set low 1e9
    set high -1e9
    foreach pin [$gated getITerms] {
      if { [$pin getIoType] != "INPUT" } {
        continue
      }
      set x [lindex [pin_centre $pin] 0]
      set low [expr { min($low, $x) }]
      set high [expr { max($high, $x) }]
      set column 0
      foreach tap_x $taps_x index {0 1 2 3} {
        if { abs($x - $tap_x) < abs($x - [lindex $taps_x $column]) } {
          set column $index
        }
      }
      dict lappend groups $column $pin
    }
    if { [dict size $groups] < 2 || $high - $low <= $copy_span } {
      continue
    }
    set home [lindex [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {expr { [llength $a] - [llength $b] }}}} $groups] 0]
    dict for {column pins} $groups {
      if { $column == $home } {
        continue
      }
      set name "[$gate getName]_column$column"
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "${name}_gclk"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [pin_centre $pin] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        $pin disconnect
        $pin connect $net
      }
      $copy setLocation [ord::microns_to_dbu [expr { $sum_x / [llength $pins] }]] \
        [ord::microns_to_dbu [expr { $sum_y / [llength $pins] }]]
      $copy setPlacementStatus PLACED
      lappend sinks [$copy findITerm CLK]
      incr copies
      puts "clock: [$gate getName] gives [llength $pins] registers by column $column to a copy of its own"
    }
  }
  puts "clock: $clock has $copies clock gate copies by column"

  # Run the trunk from the pin up the middle channel to the spine's centre
  lassign [pin_centre [lindex [$port getBPins] 0]] pin_x
  set row_y [expr { $core_ly + 0.27 }]
  set trunk [trunk_buffer "${clock}_root" $pin_x $row_y $port_net]
  set centre_x [expr { ([lindex $taps_x 0] + [lindex $taps_x 3]) / 2 }]
  set spine [trunk_buffer "${clock}_centre" $centre_x $spine_y $trunk]

  # Branch along the spine in an H: two halves, then one tap a column
  set taps {}
  foreach half {west east} first {0 2} {
    set half_x [expr { ([lindex $taps_x $first] + [lindex $taps_x [expr { $first + 1 }]]) / 2 }]
    set branch [trunk_buffer "${clock}_${half}" $half_x $spine_y $spine]
    foreach column [list $first [expr { $first + 1 }]] {
      lappend taps [trunk_buffer "${clock}_tap_$column" [lindex $taps_x $column] $spine_y $branch]
    }
  }

  # Sort the sinks by column: a partition by its number, a register or clock
  # gate by the nearest tap. A register more than 20 um outside the spine,
  # such as a reset synchroniser's first stage by its port, is remote: in the
  # tree builder's clusters its long leaf wire broke the clock slew limit.
  set remote_margin 20.0
  set groups [dict create]
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $master == "zae_channel" } {
      regexp {(\d+)\D*$} [$inst getName] -> index
      dict lappend groups [list [expr { $index % 4 }] partitions] $iterm
      continue
    }
    lassign [pin_centre $iterm] x y
    set column 0
    foreach tap_x $taps_x index {0 1 2 3} {
      if { abs($x - $tap_x) < abs($x - [lindex $taps_x $column]) } {
        set column $index
      }
    }
    set kind registers
    if { [string match ICG* $master] } {
      set kind gates
    } elseif { $y < $spine_ly - $remote_margin || $y > $spine_uy + $remote_margin } {
      set kind remote
    }
    dict lappend groups [list $column $kind] $iterm
  }

  # Each tap drives its two partition pins, and one buffer each for its
  # registers and its clock gates, whose trees the tree builder grows. The
  # partitions, the registers and the gates can then be delayed apart. The
  # remote registers get a buffer of their own beside them, with no tree, fed
  # from the root's net by the south edge. Hung on the tap, the long branch
  # had slowed the tap's edge at the partition pins to 225 ps, and the balance
  # chased the partitions 260 ps up. Fed by a relay beside the tap, the
  # branch read 46 ps slower on the global route than on placement estimates.
  set counts {}
  foreach column {0 1 2 3} tap $taps {
    set tap_x [lindex $taps_x $column]
    foreach kind {partitions registers gates remote} offset {0 -3 3 0} {
      if { ![dict exists $groups [list $column $kind]] } {
        lappend counts "$kind 0"
        continue
      }
      set pins [dict get $groups [list $column $kind]]
      set net $tap
      if { $kind == "remote" } {
        set xs [lmap iterm $pins { lindex [pin_centre $iterm] 0 }]
        set ys [lmap iterm $pins { lindex [pin_centre $iterm] 1 }]
        set net [trunk_buffer "${clock}_${kind}_$column" [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] \
          [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }] $trunk]
      } elseif { $kind != "partitions" } {
        set net [trunk_buffer "${clock}_${kind}_$column" [expr { $tap_x + $offset }] $spine_y $tap]
        lappend tree_nets [$net getName]
      }
      foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
      }
      lappend counts "$kind [llength $pins]"
    }
  }
  puts [format "clock: %s trunk from (%.1f, %.1f) to (%.1f, %.1f), taps at x %s" $clock \
    $pin_x $row_y $centre_x $spine_y [join [lmap x $taps_x { format %.1f $x }] " "]]
  puts "clock: $clock sinks by column, [join $counts {, }]"
}

# Name the gated nets below the taps, which the tree builder builds only when listed
set gated_nets {}
set pending $tree_nets
while { [llength $pending] } {
  set pending [lassign $pending name]
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK" } {
      set gated [[$inst findITerm GCLK] getNet]
      if { $gated != "NULL" } {
        lappend gated_nets [$gated getName]
        lappend pending [$gated getName]
      }
    }
  }
}
puts "clock: [llength $tree_nets] register and gate nets and [llength $gated_nets] gated nets for the tree builder"

# Build the trees below the taps only, so that the trunk stays as drawn. The
# tree builder splits its net list at blanks, so hand it one plain string.
global_connect
set ::env(CTS_ARGS) [list -clk_nets [join [concat $tree_nets $gated_nets] " "] -sink_clustering_enable \
  -repair_clock_nets -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}]
