# Top floorplan numbers

# Read the partition outline from its abstract and derive every floorplan
# number from it, so the hooks and the checks share one source.
set partition_master [[ord::get_db] findMaster zae_channel]
if { $partition_master == "NULL" } {
  utl::error FLW 901 "no zae_channel master is loaded: build the partition abstract first"
}
set partition_size [list \
  [ord::dbu_to_microns [$partition_master getWidth]] \
  [ord::dbu_to_microns [$partition_master getHeight]]]
eval [exec python3 [file join [file dirname [info script]] floorplan.py] \
  --partition {*}$partition_size --format tcl]
