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

set hold_margin $::env(CHANNEL_SWAP_HOLD_MARGIN)

# Drivers of nets whose slew at the slow corner comes within the slew margin of the limit go to their faster twin
# (RVT to LVT, LVT to SLVT), which has the same outline and pins. A swap stays only while the hold slack at the
# driver's output keeps the hold margin, and the hold swaps below leave the swapped drivers alone. Sign-off's
# limit, the libraries' 320 ps, is tightened by the margin in this session only.
set slew_margin $::env(CHANNEL_SWAP_SLEW_MARGIN)
set kept {}
set_max_transition [expr {320.0 - $slew_margin}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -corner slow
set text [sta::redirect_string_end]
set slew_swapped 0
set drivers {}
set slew_pins 0
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin_name slack]} {
    continue
  }
  incr slew_pins
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin_name]] -filter "direction==output"] {
    dict set drivers [get_full_name $driver] 1
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] && [get_property $pin direction] eq "output"} {
    dict set drivers $pin_name 1
  }
}
foreach driver_name [dict keys $drivers] {
  set inst [get_cells -of_objects [get_pins $driver_name]]
  set name [get_full_name $inst]
  set master [get_property $inst ref_name]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
    puts "swap: slew at $driver_name, a register's or gate's output, is left"
    continue
  }
  if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
    set twin ${base}_ASAP7_75t_L
  } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
    set twin ${base}_ASAP7_75t_SL
  } else {
    puts "swap: slew at $driver_name, an SLVT driver, is left"
    continue
  }
  replace_cell $name [lindex [get_lib_cells */$twin] 0]
  if {[get_property [get_pins $driver_name] slack_min] < $hold_margin} {
    replace_cell $name [lindex [get_lib_cells */$master] 0]
    puts "swap: slew at $driver_name kept, since the swap left hold under its margin"
    continue
  }
  dict set kept $name 1
  incr slew_swapped
  puts [format "swap: slew driver %s %s to %s, worst slew at the slow corner now %.1f ps" $name $master $twin \
    [get_property [get_pins $driver_name] slew_max]]
}
set_max_transition 320.0 [current_design]
puts "swap: $slew_swapped slew drivers swapped to a faster twin, of [dict size $drivers] driving $slew_pins pins within $slew_margin ps of the limit"

# Swap LVT and SLVT cells on the data paths of hold endpoints under the margin for their RVT twins. A twin has the
# same outline and pins, so no wire moves, where a hold buffer would need another detailed route. A swap stays only
# while the setup slack through the cell keeps its margin.
set setup_margin $::env(CHANNEL_SWAP_SETUP_MARGIN)
set swapped 0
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

# After swaps with the slack of a swapped cell's pin read in between, worst_slack read -582 ps at SS on this
# database where report_checks and a fresh session read +26 ps. The extraction is read again, which sets the
# figures right, before the swaps below that judge their steps by them.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_fill.spef
}
puts [format "swap: worst setup %.1f ps at SS after the cell swaps" [worst_slack -max -corner slow]]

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

# Spread and port skew at the slow corner. The global route stage balances the tree on estimated wires, which
# read the gates' long output nets up to 50 ps slow against the routed block's extraction, so their registers come
# early and the latest leaves stand out. Each leaf group whose registers lie later than the earliest register by
# more than the spread target, or port registers later than the mean by more than the port target, has the RVT
# and LVT buffers on its own branch (below the last branch point) swapped for their faster twin, one at a time,
# until its registers are inside. A swap stays only while the worst setup slack keeps its margin and the worst hold
# slack stays at the clock margin, or where it was if lower.
proc register_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $found clk slow] * 1e12}]
}
set spread_target $::env(CHANNEL_SWAP_SPREAD)
set port_target $::env(CHANNEL_SWAP_PORT_SKEW)
lassign [::clock_arrival::measure clk] name pins means
set mean [expr {[dict get $means slow] * 1e12}]
set ports [::channel_port_registers]
set earliest 1e9
dict for {pin corners} $pins {
  set earliest [expr {min($earliest, [dict get $corners slow] * 1e12)}]
}
set groups {}
dict for {pin corners} $pins {
  set arrival [expr {[dict get $corners slow] * 1e12}]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set bound [expr {$earliest + $spread_target}]
  if {[dict exists $ports [$inst getName]]} {
    set bound [expr {min($bound, $mean + $port_target)}]
  }
  if {$arrival <= $bound} {
    continue
  }
  set buffers [clock_buffers $inst]
  if {![llength $buffers]} {
    continue
  }
  set leaf [[lindex $buffers 0] getName]
  if {![dict exists $groups $leaf] || [lindex [dict get $groups $leaf] 1] > $bound} {
    dict set groups $leaf [list $pin $bound $arrival $inst]
  } elseif {$arrival > [lindex [dict get $groups $leaf] 2]} {
    dict set groups $leaf [list $pin [lindex [dict get $groups $leaf] 1] $arrival $inst]
  }
}
puts [format "swap: earliest register %.1f ps, mean %.1f ps at the slow corner; %d leaf groups past %.1f ps or port registers past %.1f ps" \
  $earliest $mean [dict size $groups] [expr {$earliest + $spread_target}] [expr {$mean + $port_target}]]
set skew_swapped 0
set skew_left 0
lassign [clock_swap_slacks $clock_margin] setup_before hold_before shortfall_before
foreach leaf [lsort [dict keys $groups]] {
  lassign [dict get $groups $leaf] pin bound arrival inst
  foreach buffer [clock_buffers $inst] {
    if {$arrival <= $bound} {
      break
    }
    set name [$buffer getName]
    set master [[$buffer getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
      set twin ${base}_ASAP7_75t_L
    } elseif {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
      set twin ${base}_ASAP7_75t_SL
    } else {
      continue
    }
    replace_cell $name [lindex [get_lib_cells */$twin] 0]
    lassign [clock_swap_slacks $clock_margin] setup hold shortfall
    if {$setup < min($setup_before, $setup_margin) || $hold < min($hold_before, $clock_margin)} {
      replace_cell $name [lindex [get_lib_cells */$master] 0]
      continue
    }
    set arrival [register_arrival $pin]
    set setup_before $setup
    set hold_before $hold
    incr skew_swapped
  }
  if {$arrival > $bound} {
    incr skew_left
    puts [format "swap: leaf %s still %.1f ps past its bound of %.1f ps" $leaf [expr {$arrival - $bound}] $bound]
  }
}
puts "swap: $skew_swapped clock buffers swapped for skew, $skew_left leaf groups left past their bound"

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
