# Extraction of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHANNEL_EXTRACT_DB) 5_1_grt.sdc

# Extraction rewrites the wires in the database, and the detailed router then reads them with thousands of
# violations. Extract in a session of its own, which writes no database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(CHANNEL_EXTRACT_SPEF)
puts "extract: $::env(CHANNEL_EXTRACT_DB) extracted into $::env(CHANNEL_EXTRACT_SPEF)"
