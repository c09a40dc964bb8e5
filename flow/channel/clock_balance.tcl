# Clock branch balancing

# The input pin of the branch that a register's clock hangs from: the input of the leaf buffer that drives it, or
# the clock pin of the clock gate that drives it directly. Registers under one gate spread by up to 120 ps once
# routed, more than the window, so the gates themselves are no branches.
proc ::channel_branch_pin {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    return [$inst findITerm A]
  }
  return NULL
}

# Slow-corner arrivals of clk at the registers, grouped by branch: a dict from branch pin to arrival times in ps
proc ::channel_branch_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $pins]} {
    utl::error FLW 960 "balance: clk reaches no register with a propagated arrival"
  }
  set corner [lindex $::env(CORNERS) 0]
  set branches {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set branch [::channel_branch_pin [$iterm getNet]]
    if {$branch eq "NULL"} {
      continue
    }
    dict lappend branches $branch [sta::time_sta_ui [dict get $corners $corner]]
  }
  return $branches
}

# Put a buffer in front of a branch pin, next to it.
proc ::channel_delay_branch {pin master name} {
  set block [ord::get_db_block]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  set delayed [odb::dbNet_create $block "${name}_net"]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  $pin disconnect
  $pin connect $delayed
  [$buffer findITerm Y] connect $delayed
  lassign [[$pin getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Delay the early branches, in rounds, until the earliest register of each branch comes no more than the window
# before the latest register of all. The tree builder balances the gated branches on estimated wires only, and
# those that cross the SRAM channels come out late once routed. Buffer names begin with the prefix, one a stage.
proc ::channel_balance_clock {window step rounds routed prefix} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set branches [::channel_branch_arrivals]
    set latest -1e9
    dict for {branch times} $branches {
      set latest [expr {max($latest, [tcl::mathfunc::max {*}$times])}]
    }
    set floor [expr {$latest - $window}]

    # Count the buffers that each early branch needs at the estimated delay of one, never so many that its own
    # latest register passes the latest of all. Without that bound a branch wider than the window was delayed too,
    # the latest register with it, and three rounds raised every register by 240 ps.
    set plan {}
    set earliest 1e9
    dict for {branch times} $branches {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set earliest [expr {min($earliest, $low)}]
      set delay [expr {min($floor - $low, $latest - $high)}]
      set count [expr {int(($delay + $step / 4.0) / $step)}]
      if {$count > 0} {
        dict set plan $branch $count
      }
    }
    puts [format "balance: round %d, registers from %.1f to %.1f ps, %d of %d branches early" $round $earliest $latest \
      [dict size $plan] [dict size $branches]]
    if {![dict size $plan]} {
      break
    }

    # insert the buffers, legalise them and route their nets
    if {$routed} {
      global_route -start_incremental
    }
    dict for {branch count} $plan {
      for {set k 0} {$k < $count} {incr k} {
        ::channel_delay_branch $branch $master "${prefix}_$inserted"
        incr inserted
      }
    }
    detailed_placement
    if {$routed} {
      global_route -end_incremental
      estimate_parasitics -global_routing
    } else {
      estimate_parasitics -placement
    }
  }
  puts "balance: $inserted clock buffers put in front of early branches"
  return $inserted
}
