# Constraint check of one top mode

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(TOP_CHECK_DB)

# Every warning between these two lines fails the check, since it names an object that is missing or refused.
puts "check: reading $::env(TOP_CHECK_SDC)"
read_sdc $::env(TOP_CHECK_SDC)
puts "check: constraints read"

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave the gated registers unclocked in shift, so free the test controls.
if { $::env(TOP_CHECK_FREE) != "" } {
  unset_case_analysis [get_ports $::env(TOP_CHECK_FREE)]
}

# Each register must be clocked and no loop left. A mode idles some ports, so
# unconstrained endpoints are judged on the flow's constraints, which time all.
set report $::env(TOP_CHECK_DB).[file rootname [file tail $::env(TOP_CHECK_SDC)]].txt
check_setup -verbose {*}$::env(TOP_CHECK_FLAGS) > $report
set handle [open $report]
set problems [string trim [read $handle]]
close $handle
if { $problems != "" } {
  foreach line [lrange [split $problems "\n"] 0 20] {
    puts "check: FAIL $line"
  }
  exit 1
}
puts "check: PASS"
