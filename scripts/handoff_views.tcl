# Hand-off views of one level

set level $::env(HANDOFF_LEVEL)
set step $::env(HANDOFF_STEP)
if {$step ni {lef sdc liberty}} {
  puts "FAIL handoff $level: unknown step $step"
  exit 1
}
set out $::env(HANDOFF_OUT)
file mkdir $out

# the corner's libraries and the final database
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
puts "handoff $level: $step from $::env(HANDOFF_DB)"

# Write the abstract: pins and obstructions over every layer that the level uses
if {$step eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
  puts "handoff $level: wrote $out/$level.lef"
  exit
}

# Time the routed database on its extracted wires and built clock tree, as sign-off does. The constraints then count
# the port delays from the registers' mean clock arrival, and the timing views carry the tree's insertion delay.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

# Read the mode's constraints. The timing view leaves out the input drivers, as the partition's abstract does, since
# write_timing_model would count a driver into every arc.
set mode $::env(HANDOFF_MODE)
if {$step eq "liberty"} {
  rename set_driving_cell handoff_set_driving_cell
  proc set_driving_cell {args} {}
}
read_sdc $::env(HANDOFF_SDC)
if {$step eq "liberty"} {
  rename set_driving_cell {}
  rename handoff_set_driving_cell set_driving_cell
}

# check the built tree
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![$clock is_propagated]} {
    puts "FAIL handoff $level: $name is not propagated after the constraints"
    exit 1
  }
  puts [format "handoff %s: %s %s mean register clock arrival %.1f ps" $level $mode $name [mean_clock_arrival $name]]
}

# Write the mode's constraints as one file, with the shared procedures expanded
if {$step eq "sdc"} {
  write_sdc -no_timestamp $out/${level}_$mode.sdc
  puts "handoff $level: wrote $out/${level}_$mode.sdc"
  exit
}

# Write a timing view of one corner
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
puts "handoff $level: wrote $out/${level}_$corner.lib"
