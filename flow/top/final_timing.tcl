# After the final report

source $::env(ZAE_ROOT)/flow/top/report.tcl

# Read the extracted parasitics into each corner by name, so that the fast
# corner's hold is timed on them as well
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
::top_report final
