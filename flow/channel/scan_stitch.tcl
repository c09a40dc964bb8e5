# Scan chains stitched by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sort every scan flop into its clock domain, as the timer sees it through the clock gates.
set domain_of {}
set plan $::env(CHANNEL_SCAN_CHAINS)
foreach {clock chains} $plan {
  foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $domain_of [$inst getName]]} {
      utl::error FLW 930 "scan: [$inst getName] is clocked by both [dict get $domain_of [$inst getName]] and $clock"
    }
    dict set domain_of [$inst getName] $clock
  }
}
set loose {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $domain_of [$inst getName]]} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  utl::error FLW 931 "scan: [llength $loose] scan flops have no clock of the plan: [lrange $loose 0 4]"
}

# Find the flop that a synchronizer's first stage feeds, through buffers and inverters only.
proc next_stage {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set found {}
    set through {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        lappend through $load
      }
    }
    if {[llength $found] == 1 && [llength $through] == 0} {
      return [lindex $found 0]
    }
    if {[llength $found] || [llength $through] != 1} {
      return NULL
    }
    set net [[[lindex $through 0] findITerm Y] getNet]
  }
  return NULL
}

# Keep each synchronizer's two stages together as one unit, first stage ahead, so that no chain ends on a first
# stage and the first stage feeds nothing outside its synchronizer.
set units {}
set paired {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $domain_of $name] || ![regexp {(^|/)meta($|\$|\\\[)} $name]} {
    continue
  }
  set second [next_stage $inst]
  if {$second eq "NULL" || [dict get $domain_of [$second getName]] ne [dict get $domain_of $name]} {
    utl::error FLW 932 "scan: no second stage found after synchronizer flop $name"
  }
  lassign [$inst getLocation] x y
  dict lappend units [dict get $domain_of $name] [list $x $y [list $inst $second]]
  dict set paired $name 1
  dict set paired [$second getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $domain_of $name] && ![dict exists $paired $name]} {
    lassign [$inst getLocation] x y
    dict lappend units [dict get $domain_of $name] [list $x $y [list $inst]]
  }
}

# Split a domain into slices of equal flop count from west to east, one per chain. Each slice is cut into an even
# number of columns, walked north to south and back, so that a chain starts and ends near the pins on the north
# edge.
proc flop_count {units} {
  set count 0
  foreach unit $units {
    incr count [llength [lindex $unit 2]]
  }
  return $count
}
proc split_even {units parts} {
  set total [flop_count $units]
  set pieces {}
  set piece {}
  set done 0
  foreach unit $units {
    lappend piece $unit
    incr done [llength [lindex $unit 2]]
    if {[llength $pieces] < $parts - 1 && $done * $parts >= $total * ([llength $pieces] + 1)} {
      lappend pieces $piece
      set piece {}
    }
  }
  lappend pieces $piece
  return $pieces
}
proc chain_order {units dbu} {
  set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
  set width [expr {([lindex $xs end] - [lindex $xs 0]) / double($dbu)}]
  set columns [expr {2 * max(1, int(round($width / 14.0)))}]
  set order {}
  set column 0
  foreach piece [split_even [lsort -integer -index 0 $units] $columns] {
    set direction [expr {$column % 2 ? "-increasing" : "-decreasing"}]
    foreach unit [lsort -integer $direction -index 1 $piece] {
      lappend order {*}[lindex $unit 2]
    }
    incr column
  }
  return $order
}

# Connect a net to a port, making the net when the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 933 "scan: the partition has no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Drive a scan output from the chain's last flop. A tie cell that drove the port alone goes.
proc drive_port {name net} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $net
}

# stitch the chains
set limit $::env(CHANNEL_SCAN_MAX_LENGTH)
set report {}
foreach {clock chains} $plan {
  if {![dict exists $units $clock]} {
    utl::error FLW 934 "scan: no scan flop on $clock"
  }
  set slices [split_even [lsort -integer -index 0 [dict get $units $clock]] [llength $chains]]
  foreach chain $chains slice $slices {
    set flops [chain_order $slice $dbu]
    if {[llength $flops] > $limit} {
      utl::error FLW 935 "scan: chain $chain has [llength $flops] flops, over the limit of $limit"
    }
    set net [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[$flop getName]"]
        [$flop findITerm QN] connect $net
      }
    }
    drive_port "scan_out\[$chain\]" $net
    lassign [[lindex $flops 0] getLocation] x0 y0
    lassign [[lindex $flops end] getLocation] x1 y1
    puts [format "scan: chain %d on %s, %d flops, from (%.1f %.1f) to (%.1f %.1f)" $chain $clock [llength $flops] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    lappend report [list $chain $clock [lmap flop $flops {$flop getName}]]
  }
}

# Write the chain order. Every SDFH inverts from SI to QN, so a chain of n flops inverts n times.
set path $::env(CHANNEL_SCAN_REPORT)
file mkdir [file dirname $path]
set out [open $path w]
puts $out "{\n  \"design\": \"[$block getName]\",\n  \"inverting_stages\": true,\n  \"synchronizer_pairs\": [expr {[dict size $paired] / 2}],\n  \"chains\": \["
set first 1
foreach entry [lsort -integer -index 0 $report] {
  lassign $entry chain clock names
  set quoted [join [lmap name $names {format "\"%s\"" [string map {\\ \\\\ \" \\\"} $name]}] ",\n      "]
  puts -nonewline $out [expr {$first ? "" : ",\n"}]
  puts -nonewline $out "    {\"chain\": $chain, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$chain\]\",\
\"scan_out\": \"scan_out\[$chain\]\", \"length\": [llength $names],\n     \"flops\": \[\n      $quoted\]}"
  set first 0
}
puts $out "\n  \]\n}"
close $out
puts "scan: [llength $report] chains written to $path"
