# Hold repair by threshold swaps on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(ZAE_ROOT)/flow/channel/report.tcl

# Read the routed wires, extracted in a session before, into each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}

# Read the flow's constraints afresh on the extracted wires, so that the port budgets count from the routed tree's
# mean arrival, as sign-off's do. The stage's stored constraints keep the reference register that the global route
# chose, and on the first routed database they read input hold at the fast corner 12 ps better than sign-off.
set ::clock_tree_built 1
read_sdc $::env(CHANNEL_FLOW_SDC)
set_propagated_clock [all_clocks]
::channel_report swap_before

# Swap LVT and SLVT cells on the data paths of hold endpoints under the margin for their RVT twins. A twin has the
# same outline and pins, so no wire moves, where a hold buffer would need another detailed route. A swap stays only
# while the setup slack through the cell keeps its margin.
set hold_margin $::env(CHANNEL_SWAP_HOLD_MARGIN)
set setup_margin $::env(CHANNEL_SWAP_SETUP_MARGIN)
set swapped 0
set kept {}
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  set candidates {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavor] || [dict exists $kept $name]
          || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
        continue
      }
      dict set candidates $name [list [get_full_name $pin] $master ${base}_ASAP7_75t_R]
    }
  }
  puts [format "swap: round %d, %d hold endpoints under %.1f ps, %d cells to try" $round [llength $ends] $hold_margin \
    [dict size $candidates]]
  if {![dict size $candidates]} {
    break
  }

  # Swap each cell, and take it back where setup falls under its margin. Pins are found again by name after a
  # swap, since the swap makes them anew.
  dict for {name entry} $candidates {
    lassign $entry pin_name master twin
    replace_cell $name [lindex [get_lib_cells */$twin] 0]
    if {[get_property [get_pins $pin_name] slack_max] < $setup_margin} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      dict set kept $name 1
      continue
    }
    incr swapped
  }
}
puts "swap: $swapped cells swapped to RVT, [dict size $kept] kept for setup"

# Worst setup slack over the corners, worst hold slack, and the sum of each hold endpoint's shortfall against the
# margin
proc clock_swap_slacks {margin} {
  set setup 1e9
  foreach corner $::env(CORNERS) {
    set setup [expr {min($setup, [worst_slack -max -corner $corner])}]
  }
  set hold 1e9
  set shortfall 0
  foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set hold [expr {min($hold, $slack)}]
    set shortfall [expr {$shortfall + $slack - $margin}]
  }
  return [list $setup $hold $shortfall]
}

# The clock buffers between a register's clock pin and the nearest clock gate or branch point, leaf first
proc clock_buffers {inst} {
  set found {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend found $driver
    set net [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] > 2} {
      break
    }
  }
  return $found
}

# Where a hold endpoint stays under the clock margin with no data-path cell left to swap, bring its register's
# clock earlier: swap the RVT buffers on its clock branch below the last branch point for their LVT twins, which
# share outline and pins. A swap stays only while the endpoints' shortfall against the margin shrinks, the worst
# hold slack does not fall and the worst setup slack keeps its margin.
set clock_margin $::env(CHANNEL_SWAP_CLOCK_MARGIN)
set clock_swapped 0
lassign [clock_swap_slacks $clock_margin] setup_before hold_before shortfall_before
set captures {}
foreach end [find_timing_paths -path_delay min -slack_max $clock_margin -group_path_count 1000 -endpoint_path_count 1] {
  set capture [sta::sta_to_db_inst [[get_property $end endpoint] instance]]
  if {[$capture findITerm CLK] ne "NULL" && [[$capture findITerm CLK] getNet] ne "NULL"} {
    dict set captures [$capture getName] $capture
  }
}
puts [format "swap: %d registers under the clock margin of %.1f ps, worst hold %.1f ps" [dict size $captures] \
  $clock_margin $hold_before]
dict for {capture_name capture} $captures {
  foreach buffer [clock_buffers $capture] {
    set name [$buffer getName]
    set master [[$buffer getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
      continue
    }
    replace_cell $name [lindex [get_lib_cells */${base}_ASAP7_75t_L] 0]
    lassign [clock_swap_slacks $clock_margin] setup hold shortfall
    if {$shortfall <= $shortfall_before || $hold < $hold_before || $setup < min($setup_before, $setup_margin)} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      continue
    }
    puts [format "swap: clock buffer %s to LVT, worst hold under the margin %.1f to %s, worst setup %.1f ps" $name \
      $hold_before [expr {$hold < 1e8 ? [format "%.1f ps" $hold] : "none"}] $setup]
    set hold_before $hold
    set shortfall_before $shortfall
    incr clock_swapped
  }
}
puts "swap: $clock_swapped clock buffers swapped to LVT"

# Tie the supply pins of the dont_touch cells, the scan output buffers of the clock tree stage. The final report's
# global_connect passes them by (ODB-0383), and their VDD and VSS pins stayed on no net. They stay dont_touch.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "swap: supply pins of [llength $held] dont_touch cells tied"
::channel_report swap
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "swap: done"
