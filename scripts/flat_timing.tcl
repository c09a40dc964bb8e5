# Flat timing of the top and its partitions

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set session "$mode $corner"
set out $::env(FLAT_REPORTS)/${mode}_$corner
file mkdir $out
set failures {}

proc fail {text} {
  global session failures
  puts "FAIL flat $session: $text"
  lappend failures $text
}

proc ps {value} {
  if {[string is double -strict $value]} {
    return [format "%.1f ps" $value]
  }
  return $value
}

proc finish {} {
  global failures out
  set handle [open $out/verdict.txt w]
  puts $handle [expr {[llength $failures] ? "FAIL" : "PASS"}]
  close $handle
  exit [expr {[llength $failures] > 0}]
}

# Stop before the session if an input is missing, since a partial netlist would time without error.
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_CHANNEL_NETLIST) $::env(FLAT_SDC) {*}$::env(FLAT_LIBS)]
if {$::env(FLAT_TOP_SPEF) ne ""} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_CHANNEL_SPEF)
}
if {![llength $::env(FLAT_LIBS)]} {
  fail "no libraries given"
}
foreach path [concat $inputs $::env(FLAT_EXTRA_SDC)] {
  if {![file exists $path]} {
    fail "missing input $path"
  }
}
if {[llength $failures]} {
  finish
}

# libraries and both netlists
puts "flat $session: reading [llength $::env(FLAT_LIBS)] libraries"
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
puts "flat $session: linking $::env(FLAT_TOP_NETLIST) with $::env(FLAT_CHANNEL_NETLIST)"
read_verilog $::env(FLAT_CHANNEL_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design zae_top

# partition instances
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == zae_channel" *] { get_full_name $cell }]]
puts "flat $session: [llength $partitions] partitions: [join $partitions { }]"
if {[llength $partitions] != $::env(FLAT_PARTITION_COUNT)} {
  fail "found [llength $partitions] partition instances, expected $::env(FLAT_PARTITION_COUNT)"
  finish
}
foreach partition $partitions {
  if {![get_property [get_cells $partition] is_hierarchical]} {
    fail "$partition is a black box, since the partition netlist does not define zae_channel"
  }
}
if {[llength $failures]} {
  finish
}

# Let the SDC's port budgets count from the tree's mean arrival once a tree exists.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
if {$propagated} {
  set ::clock_tree_built 1
}
puts "flat $session: reading $::env(FLAT_SDC) $::env(FLAT_EXTRA_SDC)"
read_sdc $::env(FLAT_SDC)
foreach extra $::env(FLAT_EXTRA_SDC) {
  read_sdc $extra
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# The top's SDC holds no SRAM, so the partition's derate for the SRAM's typical-only view is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Read the parasitics after the SDC, since the timer misses a load that is set after them.
if {$::env(FLAT_TOP_SPEF) ne ""} {
  puts "flat $session: reading parasitics $::env(FLAT_TOP_SPEF)"
  read_spef $::env(FLAT_TOP_SPEF)
  foreach partition $partitions {
    puts "flat $session: reading parasitics $::env(FLAT_CHANNEL_SPEF) into $partition"
    read_spef -path $partition $::env(FLAT_CHANNEL_SPEF)
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set handle [open $out/annotation.txt w]
  puts $handle $annotation
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "the parasitic annotation report could not be read"
    finish
  }
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial

  # A driver that reaches no other pin, such as a tree's dummy load or an unused input, has no wire to annotate.
  set first [expr {[string first "unannotated drivers." $annotation] + 20}]
  set last [string first "partially unannotated" $annotation]
  set listed [split [string range $annotation $first [expr {$last < 0 ? "end" : $last - 1}]] \n]
  set loaded 0
  foreach name $listed {
    set name [string trim $name]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
  }
  puts "flat $session: $unannotated drivers unannotated, $loaded of them with loads, $partial partially annotated"
  if {$loaded + $partial > $::env(FLAT_UNANNOTATED_MAX)} {
    fail "[expr {$loaded + $partial}] loaded drivers lack parasitics (allowed $::env(FLAT_UNANNOTATED_MAX)), see $out/annotation.txt"
  }
} else {
  puts "flat $session: no parasitics, wires count as zero"
}

# whole design
puts "flat $session: timing"
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set setup_failing [sta::endpoint_violation_count max]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set hold_failing [sta::endpoint_violation_count min]

# worst paths anywhere
report_checks -path_delay max -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -sort_by_slack -fields {slew cap input_pins} \
  -digits 1 > $out/worst_setup.rpt
report_checks -path_delay min -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -sort_by_slack -fields {slew cap input_pins} \
  -digits 1 > $out/worst_hold.rpt

# Paths that cross a partition's edge: top to partition, partition to top, and partition to partition.
set boundary [get_pins -filter "direction != internal" [lmap partition $partitions { string cat $partition /* }]]
set crossing {}
foreach side {max min} {
  set ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set name [expr {$side eq "max" ? "setup" : "hold"}]
  if {$worst eq ""} {
    fail "no timed $name path crosses a partition edge"
    set worst none
  }
  dict set crossing $side $worst
  report_checks -through $boundary -path_delay $side -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap input_pins} -digits 1 > $out/crossing_$name.rpt
  puts "flat $session: worst $name paths across a partition edge"
  sta::redirect_string_begin
  report_checks -through $boundary -path_delay $side -group_path_count $::env(FLAT_PATHS) -endpoint_path_count 1 -sort_by_slack \
    -format summary -digits 1
  foreach line [split [string trim [sta::redirect_string_end]] \n] {
    puts "flat $session:   $line"
  }
}

# figures
set clocks [expr {$propagated ? "propagated" : "ideal"}]
set handle [open $out/summary.tsv w]
puts $handle "mode\t$mode\ncorner\t$corner\nclocks\t$clocks"
foreach {name value} [list setup_wns_ps $setup_wns setup_tns_ps $setup_tns setup_failing $setup_failing \
    hold_wns_ps $hold_wns hold_tns_ps $hold_tns hold_failing $hold_failing \
    crossing_setup_wns_ps [dict get $crossing max] crossing_hold_wns_ps [dict get $crossing min]] {
  puts $handle "$name\t$value"
}
close $handle
puts [format "flat %s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $session $setup_wns $setup_tns $setup_failing]
puts [format "flat %s: hold WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $session $hold_wns $hold_tns $hold_failing]
puts "flat $session: across partition edges, worst setup slack [ps [dict get $crossing max]], worst hold slack [ps [dict get $crossing min]]"
puts "flat $session: clocks $clocks"

# Record each register's clock arrival for the skew check, and each clock pin's slew for the slew check.
puts "flat $session: clock arrivals and slews"
set arrivals [open $out/arrivals.tsv w]
puts $arrivals "pin\tlevel\tclock\tcell\tlate_ps\tearly_ps"
set registers 0
set untimed {}
foreach pin [sta::all_registers -clock_pins] {
  incr registers
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {![llength $names] || $late eq "NULL" || $early eq "NULL"} {
    lappend untimed [get_full_name $pin]
    continue
  }
  set name [get_full_name $pin]
  set level [lindex [split $name /] 0]
  if {$level ni $partitions} {
    set level top
  }
  puts $arrivals [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $level [join $names ,] \
    [get_property [$pin instance] ref_name] [sta::time_sta_ui [$late arrival]] [sta::time_sta_ui [$early arrival]]]
}
close $arrivals
puts "flat $session: $registers register clock pins, [llength $untimed] reached by no clock edge"
if {[llength $untimed]} {
  fail "[llength $untimed] registers are untimed, since no clock edge reaches them, such as [lrange $untimed 0 2]"
}
set slews [open $out/clock_slews.tsv w]
puts $slews "pin\tclock\tcell\tslew_ps"
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_hierarchical]} continue
  set names [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {![llength $names]} continue
  puts $slews [format "%s\t%s\t%s\t%.2f" [get_full_name $pin] [join $names ,] \
    [get_property [$pin instance] ref_name] [get_property $pin slew_max]]
}
close $slews

# verdict
if {$setup_wns < 0} {
  fail [format "setup WNS %.1f ps on %d endpoints" $setup_wns $setup_failing]
}
if {$hold_wns < 0} {
  fail [format "hold WNS %.1f ps on %d endpoints" $hold_wns $hold_failing]
}
if {![llength $failures]} {
  puts "flat $session: PASS"
}
finish
