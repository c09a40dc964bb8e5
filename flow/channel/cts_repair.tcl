# After the clock tree

source $::env(ZAE_ROOT)/flow/channel/report.tcl
set block [ord::get_db_block]

# The net that a clock net hangs from through buffers and inverters, or NULL behind any other cell
proc ::channel_tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return $net
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

# Find the leaf nets of each tree: nets driven by a buffer that reach flop clock pins.
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} {
    continue
  }
  set out [$inst findITerm Y]
  set net [$out getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {!$sinks} {
    continue
  }
  set root [::channel_tree_root $net]
  if {$root ne "NULL"} {
    lappend leaves [list [$root getName] $inst $net]
  }
}

# Hang each SRAM's clock pin on the nearest leaf buffer of the tree that grew from its old net.
foreach entry $::channel_sram_clocks {
  lassign $entry name root_name
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf root buffer net
    if {$root ne $root_name} {
      continue
    }
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $leaf
    }
  }
  if {$best eq ""} {
    set net [$block findNet $root_name]
    if {$net eq "NULL"} {
      utl::error FLW 941 "cts: no tree and no net $root_name for $name"
    }
    puts "cts: $name back on $root_name, which has no tree"
    $pin connect $net
    continue
  }
  lassign $best root buffer net
  $pin connect $net
  puts [format "cts: %s on %s from %s, %.1f um away" $name [$net getName] [$buffer getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again: the port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_FLOW_SDC)
estimate_parasitics -placement
::channel_report cts_before_repair

# Delay the early clock branches to within 50 ps of the latest register, in BUFx2 steps of about 20 ps. The tree
# builder balances the gated branches against the free ones only coarsely.
source $::env(ZAE_ROOT)/flow/channel/clock_balance.tcl
::channel_balance_clock 50 20 3 0
::channel_report cts_balanced

# Repair setup and hold at both corners. The platform bars every *xp* cell, the delay cells too, but a scan hop
# between two flops needs 20 to 40 ps at the fast corner, which one delay cell gives: free them for this repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
::channel_report cts
