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

# Extract the trunk's wires, the only wires yet, and reduce them to the
# models that the global route stage lays over its estimates. Extraction
# rewrites the wires, so it comes after the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/4_trunk.spef
puts [exec python3 $::env(ZAE_ROOT)/scripts/trunk_parasitics.py $::env(RESULTS_DIR)/4_trunk.spef \
  $::env(RESULTS_DIR)/4_trunk_parasitics.tcl]
puts "trunk: done"
