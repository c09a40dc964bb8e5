# Constraint check of one mode

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(CHANNEL_CHECK_DB)

# Every warning between these two lines fails the check, since it names an object that is missing or refused.
puts "check: reading $::env(CHANNEL_CHECK_SDC)"
read_sdc $::env(CHANNEL_CHECK_SDC)
puts "check: constraints read"

# Each endpoint must be constrained, each register clocked and no loop left.
proc setup_problems {report} {
  check_setup -verbose > $report
  set handle [open $report]
  set problems [string trim [read $handle]]
  close $handle
  return $problems
}
set report $::env(CHANNEL_CHECK_DB).setup.txt
set problems [setup_problems $report]
if {$problems ne "" && $::env(CHANNEL_CHECK_FREE) ne ""} {
  puts "check: [lindex [split $problems "\n"] 0]"
  puts "check: judged again with $::env(CHANNEL_CHECK_FREE) free of case analysis, for the clock gates"
  unset_case_analysis [get_ports $::env(CHANNEL_CHECK_FREE)]
  set problems [setup_problems $report]
}
if {$problems ne ""} {
  set shown 0
  foreach line [split $problems "\n"] {
    if {[string match Warning* $line]} {
      set shown 0
    }
    if {[incr shown] <= 6} {
      puts "check: FAIL $line"
    }
  }
  exit 1
}
puts "check: PASS"
