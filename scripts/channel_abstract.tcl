# Timing view of the placed channel partition for one corner

set corner $::env(CHANNEL_ABSTRACT_CORNER)
set out $::env(CHANNEL_ABSTRACT_DIR)
file mkdir $out

# the corner's libraries, the placed design and the flow's constraints without the top's driver
set libraries [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(CHANNEL_ABSTRACT_DB)
set ::channel_timing_views 1
read_sdc $::env(CHANNEL_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# timing view
write_timing_model -library_name zae_channel_$corner -cell_name zae_channel $out/zae_channel_$corner.lib
puts "abstract: wrote $out/zae_channel_$corner.lib"
