# After the clock tree

source $::env(ZAE_ROOT)/flow/channel/report.tcl
set block [ord::get_db_block]

# free the clock gates again
foreach name $::channel_fixed_gates {
  [$block findInst $name] setPlacementStatus PLACED
}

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

# Give each SRAM clock pin a leaf buffer of its own beside it, a twin of the nearest leaf buffer of the tree that
# grew from its old net, on that buffer's input. Hung on the leaf net itself, the pin sat at the end of a wire of up to
# 94 um and slowed every register on it past the clock slew limit.
set dbu [$block getDbUnitsPerMicron]
set twins 0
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
  set feed [[$buffer findITerm A] getNet]
  set twin_name "sram_clock_buffer_$twins"
  set twin [odb::dbInst_create $block [$buffer getMaster] $twin_name]
  set twin_net [odb::dbNet_create $block "${twin_name}_net"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $twin_net
  $pin connect $twin_net

  # Stand the twin in the channel just off the SRAM's pin edge.
  set box [$sram getBBox]
  set gap [expr {2 * $dbu}]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set twin_x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set twin_x [expr {[$box xMax] + $gap}]
  }
  $twin setLocation $twin_x [expr {$y - $dbu}]
  $twin setPlacementStatus PLACED
  incr twins
  puts [format "cts: %s on %s beside its pin, fed like %s %.1f um away" $name $twin_name [$buffer getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Read the constraints again: the port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_FLOW_SDC)
estimate_parasitics -placement
::channel_report cts_before_repair

# Delay the early clock branches to within 50 ps of the latest register, in BUFx2 steps of about 20 ps. The tree
# builder balances the gated branches against the free ones only coarsely.
source $::env(ZAE_ROOT)/flow/channel/clock_balance.tcl
::channel_balance_clock 50 20 3 0 clock_balance
::channel_report cts_balanced

# Repair slew and capacitance on the tree's placement, with the stage's margins.
repair_design_helper

# Repair setup and hold at both corners. The platform bars every *xp* cell, the delay cells too, but a scan hop
# between two flops needs 20 to 40 ps at the fast corner, which one delay cell gives: free them for this repair.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 30
detailed_placement
check_placement -verbose
estimate_parasitics -placement
::channel_report cts
