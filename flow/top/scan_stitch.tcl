# Top scan chains stitched by location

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

# Split units into slices of equal flop count, west to east
proc split_even {units parts} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set pieces {}
  set piece {}
  set done 0
  foreach unit [lsort -integer -index 0 $units] {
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

# Walk a slice in columns about 14 um wide, north to south and back
proc chain_order {units dbu} {
  set xs [lsort -integer [lmap unit $units { lindex $unit 0 }]]
  set width [expr { ([lindex $xs end] - [lindex $xs 0]) / double($dbu) }]
  set order {}
  set column 0
  foreach piece [split_even $units [expr { max(1, int(round($width / 14.0))) }]] {
    set direction [expr { $column % 2 ? "-increasing" : "-decreasing" }]
    foreach unit [lsort -integer $direction -index 1 $piece] {
      lappend order {*}[lindex $unit 2]
    }
    incr column
  }
  return $order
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
  foreach chain $chains slice [split_even [dict get $units $clock] [llength $chains]] {
    set flops [chain_order $slice $dbu]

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
    puts [format "scan: chain %d on %s from %s, %d flops, (%.1f %.1f) to (%.1f %.1f)" $chain $clock $start \
      [llength $flops] [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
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
