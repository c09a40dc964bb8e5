# Stage report of slack and clock balance

source /opt/signoff/sdc.tcl

# Read the insertion delay of a clock pin of the partition from its Liberty
# view, in ps: the midpoint of its min_clock_tree_path and max_clock_tree_path
# rise. The maximum alone lies some 70 ps behind the registers' mean arrival
# in a partition whose registers spread over 100 ps, and a top balanced to it
# clocks its own registers that much late.
proc ::top_insertion_delay {library pin} {
  set handle [open $library]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if { $start < 0 } {
    set start [string first "pin($pin)" $text]
  }
  if { $start < 0 } {
    error "report: no pin $pin in $library"
  }
  set text [string range $text $start end]
  set delays {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type\s*:\s*%s;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.eE]+)"\)} $type]
    if { ![regexp $pattern $text -> delay] } {
      error "report: no $type on $pin in $library"
    }
    lappend delays $delay
  }
  return [expr { ([lindex $delays 0] + [lindex $delays 1]) / 2.0 }]
}

# Report each corner's slack, and the clock arrival at the top's registers
# against the partitions' registers behind their clock pins
proc ::top_report {stage} {
  foreach name $::env(CORNERS) {
    set setup [sta::worst_slack -corner $name -max]
    set setup_tns [sta::total_negative_slack -corner $name -max]
    set hold [sta::worst_slack -corner $name -min]
    set hold_tns [sta::total_negative_slack -corner $name -min]
    puts [format "report: %s %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $stage $name $setup $setup_tns $hold $hold_tns]
  }

  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end

  # Arrivals are the midpoint of early and late latency, as the port budgets count them
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  foreach clock {clk ring_clk} {
    foreach name $::env(CORNERS) {
      set library [lsearch -inline -glob $::env([string toupper $name]_LIB_FILES) *zae_channel_*.lib]
      set insertion [::top_insertion_delay $library $clock]

      # Take the top's registers
      set top {}
      dict for {pin corners} [dict get $latencies $clock] {
        lappend top [expr { [dict get $corners $name] * 1e12 }]
      }
      set top [lsort -real $top]
      set mean [expr { [tcl::mathop::+ {*}$top] / [llength $top] }]

      # Take each partition's registers as its pin's arrival plus its insertion delay
      set partitions {}
      foreach pin [get_pins -hierarchical */$clock] {
        if { ![string match zae_channel [get_property [get_cells -of_objects $pin] ref_name]] } {
          continue
        }
        set vertex [lindex [$pin vertices] 0]
        set arrival [dict get [::clock_arrival::at_vertex $vertex rise 1] $clock $name]
        lappend partitions [expr { $arrival * 1e12 + $insertion }]
      }
      set partitions [lsort -real $partitions]
      set all [lsort -real [concat $top $partitions]]
      puts [format "report: %s %s %s top registers %d, %.1f to %.1f ps, mean %.1f ps;\
 partition registers %.1f to %.1f ps (insertion %.1f ps); spread through the hierarchy %.1f ps" \
        $stage $clock $name [llength $top] [lindex $top 0] [lindex $top end] $mean \
        [lindex $partitions 0] [lindex $partitions end] $insertion [expr { [lindex $all end] - [lindex $all 0] }]]
    }
  }
}
