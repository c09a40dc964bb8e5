# Hand-off views of one level

set level $::env(HANDOFF_LEVEL)
set step $::env(HANDOFF_STEP)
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

# Write the mode's constraints as one file, with the shared procedures expanded
if {$step eq "sdc"} {
  set mode $::env(HANDOFF_MODE)
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp $out/${level}_$mode.sdc
  puts "handoff $level: wrote $out/${level}_$mode.sdc"
  exit
}

# Write a timing view of one corner from the extracted wires and the functional constraints
if {$step eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  read_spef $::env(HANDOFF_SPEF)
  read_sdc $::env(HANDOFF_SDC)
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
  puts "handoff $level: wrote $out/${level}_$corner.lib"
  exit
}
puts "FAIL handoff $level: unknown step $step"
exit 1
