# Clock balance across the hierarchy

# The tree builder balances each listed net on its own. This lines up the
# top's registers with the partitions' registers, which lie the partition's
# insertion delay behind its clock pin, by chains of delay buffers in front of
# clock gates, register trees and partition pins. It judges the slow corner.
source $::env(ZAE_ROOT)/flow/top/report.tcl

set ::balance_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set ::balance_step 25.0
if { ![info exists ::balance_prefix] } {
  set ::balance_prefix balance
}

# Estimate the wires again after each pass: from placement after the tree, or from the global routes once the new
# buffers' nets are routed. On the routes, the router must follow a pass's edits from their start.
proc ::balance_routed {} {
  return [expr { [info exists ::balance_on_routes] && $::balance_on_routes }]
}

proc ::balance_begin {} {
  if { [::balance_routed] } {
    global_route -start_incremental
  }
}

proc ::balance_update {} {
  if { [::balance_routed] } {
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    if { [info commands ::trunk_parasitics] != "" } {
      ::trunk_parasitics
    }
  } else {
    global_connect
    estimate_parasitics -placement
  }
}

# Collect the registers, clock gates and partitions below a net, through buffers
proc ::balance_sinks {net {through_gates 1}} {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV)} $master] } {
      set out [[$inst findITerm Y] getNet]
      if { $out != "NULL" } {
        lappend found {*}[::balance_sinks $out $through_gates]
      }
    } elseif { [string match ICG* $master] && $through_gates } {
      lappend found {*}[::balance_sinks [[$inst findITerm GCLK] getNet] 1]
    } else {
      lappend found $inst
    }
  }
  return $found
}

# Arrival at each register and partition, in ps at the slow corner: a
# partition's registers lie its insertion delay behind its pin
proc ::balance_arrivals {} {
  set arrivals {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk ring_clk} {
    dict for {pin corners} [dict get $latencies $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      dict set arrivals $clock [$inst getName] [expr { [dict get $corners slow] * 1e12 }]
    }
    set library [lsearch -inline -glob $::env(SLOW_LIB_FILES) *zae_channel_*.lib]
    set insertion [::top_insertion_delay $library $clock]
    foreach pin [get_pins u_channel_*/$clock] {
      set vertex [lindex [$pin vertices] 0]
      set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock slow]
      set inst [sta::sta_to_db_inst [$pin instance]]
      dict set arrivals $clock [$inst getName] [expr { $arrival * 1e12 + $insertion }]
    }
  }
  return $arrivals
}

# Mean arrival of a list of instances
proc ::balance_mean {arrivals clock insts} {
  set times {}
  foreach inst $insts {
    if { [dict exists $arrivals $clock [$inst getName]] } {
      lappend times [dict get $arrivals $clock [$inst getName]]
    }
  }
  if { ![llength $times] } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Put a chain of count delay buffers in front of the pins, which share one net
proc ::balance_delay {pins count name} {
  set block [ord::get_db_block]
  set net [[lindex $pins 0] getNet]

  # Give a held trunk net whose pins change up to the global router
  if { [info commands ::trunk_release] != "" } {
    ::trunk_release $net
  }
  lassign [[lindex $pins 0] getAvgXY] - x y
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $::balance_master "${name}_delay_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block "${name}_delay_${index}_out"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    foreach pin $pins {
      $pin disconnect
      $pin connect $out
    }
    set net $out
  }
}

# Take up to count delay buffers out of the chain in front of the pins, from
# the pins back, and return how many went. A buffer that drives other pins as
# well stays.
proc ::balance_undelay {pins count} {
  set net [[lindex $pins 0] getNet]
  set removed 0
  while { $removed < $count } {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $driver == "" || ![string match *_delay_* [$driver getName]] || $loads != [llength $pins] } {
      break
    }
    set upstream [[$driver findITerm A] getNet]
    if { [info commands ::trunk_release] != "" } {
      ::trunk_release $upstream
    }
    foreach pin $pins {
      $pin disconnect
      $pin connect $upstream
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
    incr removed
  }
  return $removed
}

# Delay each point that is early against its target by whole buffers, each
# about 25 ps at the slow corner. A gate whose parent gate moves in this pass
# waits for the next one. With ::balance_trim set, a point that is late by
# half a buffer or more loses buffers of its chain instead.
proc ::balance_points {points arrivals clock target} {
  set added 0
  set moved {}
  foreach point $points {
    lassign $point key pins insts parent
    if { $parent != "" && [dict exists $moved $parent] } {
      dict set moved $key 1
      continue
    }
    set mean [::balance_mean $arrivals $clock $insts]
    if { $mean == "" } {
      continue
    }
    set count [expr { int(($target - $mean) / $::balance_step + 0.5) }]

    # Round down at the partitions. A delay buffer there drives two partition
    # pins and adds some 45 ps, so rounding up overshot the target, which the
    # partitions then raised by about 40 ps a pass.
    if { [string match *_partitions_* $key] } {
      set count [expr { int(($target - $mean) / $::balance_step) }]
    }
    set late [expr { int(($mean - $target) / $::balance_step + 0.5) }]
    if { $late >= 1 && [info exists ::balance_trim] && $::balance_trim } {
      set removed [::balance_undelay $pins $late]
      if { $removed } {
        dict set moved $key 1
        incr ::balance_removed $removed
      }
      continue
    }
    if { $count < 1 } {
      continue
    }
    ::balance_delay $pins $count "${clock}_${::balance_prefix}_[incr ::balance_serial]"
    dict set moved $key 1
    incr added $count
  }
  return $added
}

set block [ord::get_db_block]
set ::balance_serial 0
for {set pass 1} {$pass <= 6} {incr pass} {
  ::balance_begin
  set arrivals [::balance_arrivals]
  set added 0
  set ::balance_removed 0
  foreach clock {clk ring_clk} {

    # Take each column's partitions, its registers and each of its clock gates
    set columns {}
    foreach column {0 1 2 3} {
      set tap [$block findNet "${clock}_tap_${column}_out"]
      set partitions {}
      foreach inst [::balance_sinks $tap 0] {
        if { [[$inst getMaster] getName] == "zae_channel" } {
          lappend partitions [$inst findITerm $clock]
        }
      }
      set points [list [list ${clock}_partitions_$column $partitions [lmap pin $partitions { $pin getInst }]]]
      foreach kind {registers remote} {
        set buffer [$block findInst "${clock}_${kind}_$column"]
        if { $buffer != "NULL" } {
          lappend points [list ${clock}_${kind}_$column [list [$buffer findITerm A]] \
            [::balance_sinks [[$buffer findITerm Y] getNet]]]
        }
      }

      # A gate behind another gate is a point of its own, and each gate
      # counts only the registers that it clocks directly
      set gates {}
      set root [$block findInst "${clock}_gates_$column"]
      if { $root != "NULL" } {
        set pending [lmap inst [::balance_sinks [[$root findITerm Y] getNet] 0] { list $inst "" }]
        while { [llength $pending] } {
          set pending [lassign $pending entry]
          lassign $entry icg parent
          if { ![string match ICG* [[$icg getMaster] getName]] } {
            continue
          }
          set direct {}
          foreach inst [::balance_sinks [[$icg findITerm GCLK] getNet] 0] {
            if { [string match ICG* [[$inst getMaster] getName]] } {
              lappend pending [list $inst [$icg getName]]
            } else {
              lappend direct $inst
            }
          }
          lappend gates [list [$icg getName] [list [$icg findITerm CLK]] $direct $parent]
        }
      }
      lappend columns [list $points $root $gates]
    }

    # The target is the latest group of the first pass, held after it so
    # that an overshoot is not chased upward. The partitions, which a chain
    # seldom reaches, may still move it up as their pins' loads change.
    set means {}
    set partitions {}
    foreach entry $columns {
      lassign $entry points - gates
      foreach point [concat $points $gates] {
        set mean [::balance_mean $arrivals $clock [lindex $point 2]]
        if { $mean != "" } {
          lappend means $mean
          if { [string match *_partitions_* [lindex $point 0]] } {
            lappend partitions $mean
          }
        }
      }
    }
    # With ::balance_trim set, the target is the latest partitions instead,
    # which have no chain to take out
    if { $pass == 1 && [info exists ::balance_trim] && $::balance_trim } {
      set ::balance_target($clock) [tcl::mathfunc::max {*}$partitions]
    } elseif { $pass == 1 } {
      set ::balance_target($clock) [tcl::mathfunc::max {*}$means]
    }
    set target [tcl::mathfunc::max $::balance_target($clock) {*}$partitions]

    # Delay a column's clock gates together while all of them are early by
    # a buffer or more, or trim them together while all are late, each on its
    # own after that
    set delays {}
    foreach entry $columns {
      lassign $entry points root gates
      lappend delays {*}$points
      if { ![llength $gates] } {
        continue
      }
      set latest ""
      set earliest ""
      foreach gate $gates {
        set mean [::balance_mean $arrivals $clock [lindex $gate 2]]
        if { $mean != "" && ($latest == "" || $mean > [lindex $latest 0]) } {
          set latest [list $mean [lindex $gate 2]]
        }
        if { $mean != "" && ($earliest == "" || $mean < [lindex $earliest 0]) } {
          set earliest [list $mean [lindex $gate 2]]
        }
      }
      if { $latest != "" && $target - [lindex $latest 0] >= $::balance_step } {
        lappend delays [list [$root getName] [list [$root findITerm A]] [lindex $latest 1]]
      } elseif { $earliest != "" && [lindex $earliest 0] - $target >= $::balance_step
                 && [info exists ::balance_trim] && $::balance_trim } {
        lappend delays [list [$root getName] [list [$root findITerm A]] [lindex $earliest 1]]
      } else {
        lappend delays {*}$gates
      }
    }
    incr added [::balance_points $delays $arrivals $clock $target]
    set means [lmap point $delays { ::balance_mean $arrivals $clock [lindex $point 2] }]
    set means [lsort -real [lsearch -all -inline -not -exact $means ""]]
    puts [format "clock: balance pass %d, %s target %.1f ps, group means %.1f to %.1f ps" $pass $clock $target \
      [lindex $means 0] [lindex $means end]]
    set latest [lsort -real -decreasing -index 1 [lmap point $delays {
      list [lindex $point 0] [expr { [set mean [::balance_mean $arrivals $clock [lindex $point 2]]] == "" ? 0 : $mean }]
    }]]
    puts "clock: balance pass $pass, $clock latest groups [lmap entry [lrange $latest 0 4] { format "%s %.1f" {*}$entry }]"
  }
  puts "clock: balance pass $pass added $added and removed $::balance_removed delay buffers"
  ::balance_update
  if { $added == 0 && $::balance_removed == 0 } {
    break
  }
}

# Set each remote group between the corners. Its delay chain loses more of
# its delay at FF than the tree's wires do, so lengthen the chain while the
# group lies further before the mean at FF than after it at SS.
for {set pass 1} {$pass <= 4} {incr pass} {
  ::balance_begin
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set added 0
  foreach clock {clk ring_clk} {
    set arrivals {}
    set sums {slow 0.0 fast 0.0}
    dict for {pin corners} [dict get $latencies $clock] {
      dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $corners
      foreach corner {slow fast} {
        dict set sums $corner [expr { [dict get $sums $corner] + [dict get $corners $corner] * 1e12 }]
      }
    }
    foreach column {0 1 2 3} {
      set buffer [$block findInst "${clock}_remote_$column"]
      if { $buffer == "NULL" } {
        continue
      }
      set offsets {}
      foreach corner {slow fast} {
        set times {}
        foreach inst [::balance_sinks [[$buffer findITerm Y] getNet]] {
          lappend times [expr { [dict get $arrivals [$inst getName] $corner] * 1e12 }]
        }
        set mean [expr { [dict get $sums $corner] / [dict size $arrivals] }]
        dict set offsets $corner [expr { [tcl::mathop::+ {*}$times] / [llength $times] - $mean }]
      }
      puts [format "clock: remote %s_%d at %+.1f ps from the mean at SS, %+.1f ps at FF" $clock $column \
        [dict get $offsets slow] [dict get $offsets fast]]
      if { [dict get $offsets slow] + [dict get $offsets fast] < 0
           && [dict get $offsets slow] + $::balance_step < 40.0 } {
        ::balance_delay [list [$buffer findITerm A]] 1 "${clock}_${::balance_prefix}_[incr ::balance_serial]"
        incr added
      }
    }
  }
  ::balance_update
  if { $added == 0 } {
    break
  }
}
