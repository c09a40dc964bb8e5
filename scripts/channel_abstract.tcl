# Timing view of the channel partition for one corner

set corner $::env(CHANNEL_ABSTRACT_CORNER)
set out $::env(CHANNEL_ABSTRACT_DIR)
file mkdir $out

# the corner's libraries and the design
set libraries [dict get {slow WC_NLDM_LIB_FILES typ TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(CHANNEL_ABSTRACT_DB)

# Parasitics come first, since the port budgets of a built tree are measured on them. A placed database has ideal
# clocks and estimated wires.
if {[info exists ::env(CHANNEL_ABSTRACT_SPEF)]} {
  read_spef $::env(CHANNEL_ABSTRACT_SPEF)
  set ::clock_tree_built 1
} elseif {[info exists ::env(CHANNEL_ABSTRACT_GLOBAL_ROUTE)]} {
  # A global-routed database has its tree and guides, so the top can build its own tree on these views before the
  # partition is routed.
  if {![grt::have_routes]} {
    error "abstract: $::env(CHANNEL_ABSTRACT_DB) has no global routes"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# the flow's constraints without the top's driver
set ::channel_timing_views 1
read_sdc $::env(CHANNEL_FLOW_SDC)

# clock insertion delay, which the top's tree balances to
foreach clock {clk ring_clk} {
  puts [format "abstract: %s %s mean register clock arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}

# timing view
write_timing_model -library_name zae_channel_$corner -cell_name zae_channel $out/zae_channel_$corner.lib
puts "abstract: wrote $out/zae_channel_$corner.lib"
