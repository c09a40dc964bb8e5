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

# Find the registers on port paths, which sign-off holds within 50 ps of the
# mean arrival: walk from each functional port through logic to the first
# registers. Clock, reset and scan ports are left out.
proc ::top_port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode|scan_in.*|scan_out.*)$} [$bterm getName]]
         || [$bterm getNet] == "NULL" } {
      continue
    }
    if { [$bterm getIoType] == "INPUT" } {
      lappend forward [$bterm getNet]
    } else {
      lappend backward [$bterm getNet]
    }
  }

  # Follow the inputs to data pins, other than the scan pins
  set seen {}
  while { [llength $forward] } {
    set forward [lassign $forward net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isInputSignal] || $master == "zae_channel" || [string match ICG* $master] } {
        continue
      }
      if { [regexp {^(DFF|SDF|DHL)} $master] } {
        if { [[$iterm getMTerm] getName] ni {SI SE} } {
          dict set registers $inst 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend forward [$output getNet]
        }
      }
    }
  }

  # Follow the outputs back to their drivers
  set seen {}
  while { [llength $backward] } {
    set backward [lassign $backward net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { ![$iterm isOutputSignal] || $master == "zae_channel" } {
        continue
      }
      if { [regexp {^(DFF|SDF|DHL)} $master] } {
        dict set registers $inst 1
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" && [[$input getNet] getSigType] == "SIGNAL" } {
          lappend backward [$input getNet]
        }
      }
    }
  }
  return $registers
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
  set ports [::top_port_registers]
  foreach clock {clk ring_clk} {
    foreach name $::env(CORNERS) {
      set library [lsearch -inline -glob $::env([string toupper $name]_LIB_FILES) *zae_channel_*.lib]
      set insertion [::top_insertion_delay $library $clock]

      # Take the top's registers, and those on port paths apart
      set top {}
      set port {}
      dict for {pin corners} [dict get $latencies $clock] {
        set arrival [expr { [dict get $corners $name] * 1e12 }]
        lappend top $arrival
        if { [dict exists $ports [sta::sta_to_db_inst [$pin instance]]] } {
          lappend port $arrival
        }
      }
      set top [lsort -real $top]
      set mean [expr { [tcl::mathop::+ {*}$top] / [llength $top] }]
      set port [lsort -real $port]
      if { [llength $port] } {
        set over 0
        foreach arrival $port {
          if { abs($arrival - $mean) > 50.0 } {
            incr over
          }
        }
        puts [format "report: %s %s %s port registers %d, %+.1f to %+.1f ps from the mean, %d over 50 ps" \
          $stage $clock $name [llength $port] [expr { [lindex $port 0] - $mean }] \
          [expr { [lindex $port end] - $mean }] $over]
      }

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

  # Show the slowest clock edge at a top register, at the slow corner
  set worst {0 ""}
  foreach pin [sta::all_registers -clock_pins] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > [lindex $worst 0] } {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  puts [format "report: %s worst top register clock-pin slew %.1f ps at %s" $stage {*}$worst]
}
