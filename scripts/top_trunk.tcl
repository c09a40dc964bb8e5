# Straight clock trunk of the top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(ZAE_ROOT)/flow/top/fastroute.tcl
source $::env(ZAE_ROOT)/flow/top/trunk_hold.tcl
set block [ord::get_db_block]

# Find the trunk nets
set trunk [::trunk_nets]
puts "trunk: [llength $trunk] nets: [lmap net $trunk { $net getName }]"
if { [llength $trunk] != 18 } {
  utl::error FLW 990 "trunk: [llength $trunk] trunk nets found, 18 expected"
}

# Take the clock tree's spacing rule off, as the global route stage does
foreach net $trunk {
  $net setNonDefaultRule NULL
}

# Route the trunk nets alone, globally. With no other net routed they take
# the shortest routes, on the clock layers: M6 along the spine and M7 up the
# middle channel. The clk taps still run on M3 to their partitions' pins,
# which are on M3, and stay as straight.
set_routing_layers -clock $::env(TOP_TRUNK_LAYERS)
foreach net $trunk {
  grt::add_net_to_route $net
}
global_route -verbose
foreach net $trunk {
  set lengths [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr lengths [[$guide getLayer] getName] [expr { max([$box dx], [$box dy]) }]
  }
  puts "trunk: [$net getName] guides [dict map {layer dbu} $lengths { format %.1f [ord::dbu_to_microns $dbu] }]"
}

# Hide every other net, so that the detailed router routes the trunk alone.
# The router leaves special nets as they are.
set hidden {}
foreach net [$block getNets] {
  if { ![$net isSpecial] && [lsearch -exact $trunk $net] < 0 } {
    $net setSpecial
    lappend hidden $net
  }
}
puts "trunk: [llength $hidden] other nets hidden from the detailed router"

# Route the trunk in detail
detailed_route -output_drc $::env(REPORTS_DIR)/4_trunk_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_trunk.log \
  -droute_end_iter $::env(TOP_TRUNK_ITERATIONS) -verbose 1
foreach net $hidden {
  $net clearSpecial
}
set violations 0
if { [file exists $::env(REPORTS_DIR)/4_trunk_drc.rpt] } {
  set handle [open $::env(REPORTS_DIR)/4_trunk_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "trunk: detailed route left $violations violations"

# Clear the stored access points. With them, the router stopped as it wrote
# its new access points back on the ECO's held nets (scripts/eco_common.tcl).
set indices {}
foreach inst [$block getInsts] {
  dict set indices [$inst getMaster] [$inst getPinAccessIdx] 1
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}
dict for {master used} $indices {
  foreach index [dict keys $used] {
    if { $index >= 0 } {
      $master clearPinAccess $index
    }
  }
}

orfs_write_db $::env(RESULTS_DIR)/4_trunk.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_trunk.sdc

# Report each trunk net's wire, pins and pieces
set open 0
foreach net $trunk {
  set box [$net getTermBBox]
  lassign [::trunk_check_net $net] missing pieces
  puts [format "trunk: %s wire %s, pin box %.1f by %.1f um, %d pieces, pins not reached: %s" [$net getName] \
    [::trunk_layer_lengths $net] [ord::dbu_to_microns [$box dx]] [ord::dbu_to_microns [$box dy]] $pieces \
    [expr { [llength $missing] ? $missing : "none" }]]
  if { [llength $missing] || $pieces != 1 } {
    incr open
  }
}
if { $open || $violations } {
  utl::error FLW 991 "trunk: $open trunk nets open or in pieces, $violations violations"
}

# Extract the trunk's wires, the only wires yet, and let the timer reduce
# them to the pi models and Elmore delays that the global route stage lays
# over its estimates. Extraction rewrites the wires, so it comes after the
# database is written. The timer's reduction counts the load pins'
# capacitance; without it the taps arrived 17 ps early at SS.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/4_trunk.spef
set_propagated_clock [all_clocks]
set lines [list "# Pi models and Elmore delays of the trunk nets, from their extraction"]
foreach corner {slow fast} {
  read_spef -corner $corner -reduce $::env(RESULTS_DIR)/4_trunk.spef
}
sta::worst_slack_cmd max
foreach corner {slow fast} {
  sta::set_cmd_scene [sta::find_scene $corner]
  lappend lines "# corner $corner"
  foreach net $trunk {
    lappend lines "# net [$net getName]"
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getName /]
      } else {
        lappend loads [$iterm getName /]
      }
    }
    foreach edge {rise fall} {
      foreach side {min max} {
        set model [sta::find_pi_elmore [get_pins $driver] $edge $side]
        if { [llength $model] != 3 } {
          utl::error FLW 992 "trunk: no reduced model of [$net getName] at $corner"
        }
        lappend lines "sta::set_pi_model_cmd \[get_pins {$driver}\] $edge $side $model"
        foreach load $loads {
          set delay [sta::find_elmore [get_pins $driver] [get_pins $load] $edge $side]
          lappend lines "sta::set_elmore_cmd \[get_pins {$driver}\] \[get_pins {$load}\] $edge $side $delay"
        }
      }
    }
  }
}
set handle [open $::env(RESULTS_DIR)/4_trunk_parasitics.tcl w]
puts $handle [join $lines "\n"]
close $handle

# Report the taps' clock arrivals
source /opt/signoff/sdc.tcl
foreach clock {clk ring_clk} {
  set arrivals {}
  foreach column {0 1 2 3} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins ${clock}_tap_$column/A] vertices] 0] rise 1]
    lappend arrivals [format %.1f/%.1f [expr { [dict get $times $clock slow] * 1e12 }] \
      [expr { [dict get $times $clock fast] * 1e12 }]]
  }
  puts "trunk: $clock taps clocked at [join $arrivals {, }] ps, SS/FF"
}
puts "trunk: done"
