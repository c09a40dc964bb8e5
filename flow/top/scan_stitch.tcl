# Top scan chains stitched by clock branch and location

source [file join [file dirname [info script]] numbers.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Follow a clock pin back through buffers and inverters to the clock gate it sits behind
proc clock_gate {iterm} {
  set net [$iterm getNet]
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver NULL
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "NULL" } {
      return NULL
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return $driver
    } elseif { [regexp {^(BUF|INV|HB)} $master] } {
      set net [[$driver findITerm A] getNet]
    } else {
      return NULL
    }
  }
  return NULL
}

# Find a clock's column taps as clock_trunk.tcl places them, at the mean x of
# each column's partition clock pins
proc column_taps {clock} {
  set block [ord::get_db_block]
  set column_x [dict create]
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] getName] == "zae_channel" } {
      regexp {(\d+)\D*$} [$inst getName] -> index
      set box [$iterm getBBox]
      dict lappend column_x [expr { $index % 4 }] [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  if { [dict size $column_x] != 4 } {
    error "scan: $clock reaches [dict size $column_x] partition columns, not 4"
  }
  set taps {}
  foreach column {0 1 2 3} {
    set xs [dict get $column_x $column]
    lappend taps [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  }
  return $taps
}

# Name the column whose tap is nearest to x
proc nearest_column {taps x} {
  set best 0
  foreach tap $taps column {0 1 2 3} {
    if { abs($x - $tap) < abs($x - [lindex $taps $best]) } {
      set best $column
    }
  }
  return $best
}

# Follow a net forward through buffers and inverters to the scan flops whose D it feeds
proc d_loads {net} {
  set found {}
  set pending [list $net]
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set load [$pin getInst]
      set master [[$load getMaster] getName]
      if { [string match SDF* $master] && [[$pin getMTerm] getName] == "D" } {
        lappend found $load
      } elseif { [regexp {^(BUF|INV|HB)} $master] } {
        set out [[$load findITerm Y] getNet]
        if { $out != "NULL" } {
          lappend pending $out
        }
      } else {
        lappend found $load
      }
    }
  }
  return $found
}

# Sort every scan flop into the clock domain of its port
set domain_of {}
foreach inst [$block getInsts] {
  if { ![string match SDF* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if { $clock ni {clk ring_clk} } {
    error "scan: [$inst getName] is clocked from '$clock', not from clk or ring_clk"
  }
  dict set domain_of [$inst getName] $clock
}

# Keep each synchronizer's first stage directly ahead of its second, so that the
# first stage feeds only its synchronizer and ends no chain. A first stage is a
# zae_sync meta flop; its Q reaches exactly one scan flop's D.
set units {}
set paired {}
dict for {name clock} $domain_of {
  if { ![regexp {(^|[./])meta($|[$\[._\\])} $name] } {
    continue
  }
  set first [$block findInst $name]
  set loads [d_loads [[$first findITerm QN] getNet]]
  if { [llength $loads] != 1 || ![dict exists $domain_of [[lindex $loads 0] getName]] } {
    error "scan: synchronizer flop $name feeds [llength $loads] cells, not one second stage"
  }
  set second [lindex $loads 0]
  lassign [$first getLocation] x y
  dict lappend units $clock [list $x $y [list $first $second]]
  dict set paired $name 1
  dict set paired [$second getName] 1
}
dict for {name clock} $domain_of {
  if { ![dict exists $paired $name] } {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    dict lappend units $clock [list $x $y [list $inst]]
  }
}

# Give each unit the clock branch that its first flop will sit on: the clock
# gate that it sits behind, or else its column's register tree, which
# clock_trunk.tcl feeds from the nearest tap, or its column's remote buffer
# for a flop more than 20 um outside the spine. A scan hop between branches
# sees their whole difference in arrival, which scales differently from SS
# to FF, and a Q to SI hop has no logic delay to cover it.
lassign $fp_spine - spine_ly - spine_uy
set remote_low [ord::microns_to_dbu [expr { $spine_ly - 20.0 }]]
set remote_high [ord::microns_to_dbu [expr { $spine_uy + 20.0 }]]
dict for {clock list} $units {
  set taps [column_taps $clock]
  set keyed {}
  foreach unit $list {
    set pin [[lindex $unit 2 0] findITerm CLK]
    set gate [clock_gate $pin]
    if { $gate != "NULL" } {
      lassign [$gate getLocation] x
      set branch [list [nearest_column $taps $x] gate [$gate getName]]
    } else {
      set box [$pin getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set kind [expr { $y < $remote_low || $y > $remote_high ? "remote" : "registers" }]
      set branch [list [nearest_column $taps $x] $kind]
    }
    lappend keyed [concat $unit [list $branch]]
  }
  dict set units $clock $keyed
  puts "scan: $clock taps at x [join [lmap tap $taps { format %.1f [expr { $tap / double($dbu) }] }] { }]"
}

# Whether a flop takes its D, through buffers and inverters only, from a flop
# of the other clock or from an asynchronous input: a synchronizer's first
# stage or a handshake's data register, neither of which may end a chain
proc takes_crossing {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    foreach port [$net getBTerms] {
      return [expr { [$port getName] in $::env(TOP_SCAN_ASYNC_PORTS) }]
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "NULL" } {
      return 0
    }
    if { [regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [dict exists $domain_of [$driver getName]] } {
      return [expr { [dict get $domain_of [$driver getName]] != [dict get $domain_of [$inst getName]] }]
    } else {
      return 0
    }
  }
  return 0
}

# Cut a sequence of units into parts of equal flop count, keeping its order
proc split_run {units parts} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set pieces {}
  set piece {}
  set done 0
  foreach unit $units {
    lappend piece $unit
    incr done [llength [lindex $unit 2]]
    if { [llength $pieces] < $parts - 1 && $done * $parts >= $total * ([llength $pieces] + 1) } {
      lappend pieces $piece
      set piece {}
    }
  }
  lappend pieces $piece
  return $pieces
}

# Walk units in columns about 14 um wide, north to south and back
proc walk_units {units dbu} {
  set xs [lsort -integer [lmap unit $units { lindex $unit 0 }]]
  set width [expr { ([lindex $xs end] - [lindex $xs 0]) / double($dbu) }]
  set order {}
  set column 0
  foreach piece [split_run [lsort -integer -index 0 $units] [expr { max(1, int(round($width / 14.0))) }]] {
    set direction [expr { $column % 2 ? "-increasing" : "-decreasing" }]
    lappend order {*}[lsort -integer $direction -index 1 $piece]
    incr column
  }
  return $order
}

# Walk a clock's units branch by branch, column by column from west to east:
# in each column its register tree, then its clock gates from west to east,
# then its remote flops
proc branch_order {units dbu} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [lindex $unit 3] $unit
  }
  set keys {}
  dict for {branch members} $groups {
    set xs [lmap unit $members { lindex $unit 0 }]
    set mean [expr { [tcl::mathop::+ {*}$xs] / double([llength $xs]) }]
    lassign $branch column kind
    lappend keys [list $column [lsearch {registers gate remote} $kind] $mean $branch]
  }
  set order {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $keys]]] {
    lappend order {*}[walk_units [dict get $groups [lindex $key 3]] $dbu]
  }
  return [list $order [dict size $groups]]
}

# Give a port a net
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    error "scan: the top has no port $name"
  }
  set net [$port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Drive a scan output from a chain. The tie cell or buffers that drove the port
# before are left with no load, so remove them.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  $port disconnect
  while { $old != "NULL" && [llength [$old getBTerms]] == 0 } {
    set driver NULL
    set loads 0
    foreach pin [$old getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if { $loads || $driver == "NULL" || ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]] } {
      break
    }
    set input [$driver findITerm A]
    set next [expr { $input == "NULL" ? "NULL" : [$input getNet] }]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
  $port connect $net
}

# Name the cell pin that drives a net, looking back through buffers
proc source_pin {net} {
  while { $net != "NULL" } {
    set driver NULL
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver $pin
      }
    }
    if { $driver == "NULL" } {
      return [lindex [lmap port [$net getBTerms] { $port getName }] 0]
    }
    set inst [$driver getInst]
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Stitch the chains. A chain listed as spliced starts from the net that drives
# its scan_out port now (the ring chain leaving the last partition) and puts the
# top's flops between that net and the port.
set limit $::env(TOP_SCAN_MAX_LENGTH)
set report {}
foreach {clock chains} $::env(TOP_SCAN_CHAINS) {
  if { ![dict exists $units $clock] } {
    error "scan: no scan flop on $clock"
  }
  lassign [branch_order [dict get $units $clock] $dbu] order branches
  puts "scan: $clock has [llength $order] units on $branches clock branches"
  foreach chain $chains slice [split_run $order [llength $chains]] {
    set flops {}
    set changes 0
    set previous ""
    foreach unit $slice {
      lappend flops {*}[lindex $unit 2]
      if { $previous != "" && [lindex $unit 3] != $previous } {
        incr changes
      }
      set previous [lindex $unit 3]
    }

    # Move the last flop that takes no crossing, and pairs with no synchronizer, to the end
    set index [expr { [llength $flops] - 1 }]
    while { $index >= 0 && ([takes_crossing [lindex $flops $index] $domain_of]
                            || [dict exists $paired [[lindex $flops $index] getName]]) } {
      incr index -1
    }
    if { $index < 0 } {
      error "scan: chain $chain has no flop that may end it"
    }
    set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    if { [llength $flops] > $limit } {
      error "scan: chain $chain has [llength $flops] flops, over the limit of $limit"
    }
    if { $chain in $::env(TOP_SCAN_SPLICED) } {
      set net [port_net "scan_out\[$chain\]"]
      [$block findBTerm "scan_out\[$chain\]"] disconnect
      # Rename the net, which still carries the port's name: write_verilog
      # would otherwise join it to the port and bypass the top's flops.
      $net rename "scan_splice_$chain"
      set start [source_pin $net]
    } else {
      set net [port_net "scan_in\[$chain\]"]
      set start "scan_in\[$chain\]"
    }
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block "scan_[$flop getName]"]
        [$flop findITerm QN] connect $net
      }
    }
    drive_port "scan_out\[$chain\]" $net
    lassign [[lindex $flops 0] getLocation] x0 y0
    lassign [[lindex $flops end] getLocation] x1 y1
    puts [format "scan: chain %d on %s from %s, %d flops, %d branch changes, (%.1f %.1f) to (%.1f %.1f)" $chain \
      $clock $start [llength $flops] $changes [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
      [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
    lappend report [list $chain $clock $start [lmap flop $flops { $flop getName }]]
  }
}

# Write the chain order; every SDFH inverts from SI to QN
set out [open $::env(TOP_SCAN_REPORT) w]
puts $out "{\n  \"design\": \"[$block getName]\",\n  \"inverting_stages\": true,\n  \"synchronizer_pairs\": [expr { [dict size $paired] / 2 }],\n  \"chains\": \["
set separator ""
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry chain clock start names
  set quoted [join [lmap name $names { format "\"%s\"" [string map {\\ \\\\ \" \\\"} $name] }] ",\n      "]
  puts -nonewline $out "$separator    {\"chain\": $chain, \"clock\": \"$clock\", \"scan_in\": \"[string map {\\ \\\\} $start]\",\
 \"scan_out\": \"scan_out\[$chain\]\", \"length\": [llength $names],\n     \"flops\": \[\n      $quoted\]}"
  set separator ",\n"
}
puts $out "\n  \]\n}"
close $out
puts "scan: [llength $report] chains written to $::env(TOP_SCAN_REPORT)"
