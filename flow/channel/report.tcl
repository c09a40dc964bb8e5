# Stage report of slack and clock arrivals

source /opt/signoff/sdc.tcl

# Flops that a port reaches or that reach a port through logic only, in the database. The scan enable and test
# mode reach every flop and are left out.
proc ::channel_port_registers {} {
  set found {}
  set block [ord::get_db_block]
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] in {POWER GROUND CLOCK} || [$port getName] in {clk ring_clk scan_en test_mode}} {
      continue
    }
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    set pending [list $net]
    set seen {}
    for {set step 0} {$step < 5000 && [llength $pending]} {incr step} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          dict set found [$inst getName] 1
          continue
        }
        if {[[$inst getMaster] isBlock] || [string match ICG* $master]} {
          continue
        }
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && ($output ? [$other isInputSignal] : [$other isOutputSignal])} {
            lappend pending $next
          }
        }
      }
    }
  }
  return $found
}

# Report each corner's slack and the clock arrivals at the registers. Arrivals are the midpoint of early and late
# latency, as the port budgets count them.
proc ::channel_report {stage} {
  set lines {}
  foreach corner $::env(CORNERS) {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_tns [total_negative_slack -min -corner $corner]
    lappend lines [format "%s: %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $stage $corner $setup $setup_tns $hold $hold_tns]
  }

  set ports [::channel_port_registers]
  foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
      lappend lines "$stage: $clock has no propagated arrivals"
      continue
    }
    foreach corner [dict keys $means] {
      set mean [dict get $means $corner]
      set low 1e9
      set high -1e9
      set port_off 0
      set port_count 0
      dict for {pin corners} $pins {
        set time [dict get $corners $corner]
        set low [expr {min($low, $time)}]
        set high [expr {max($high, $time)}]
        if {[dict exists $ports [[sta::sta_to_db_inst [$pin instance]] getName]]} {
          set port_off [expr {max($port_off, abs($time - $mean))}]
          incr port_count
        }
      }
      lappend lines [format "%s: %s %s mean arrival %.1f ps, range %.1f to %.1f ps (spread %.1f ps) over %d registers,\
port registers within %.1f ps of the mean (%d)" $stage $clock $corner [sta::time_sta_ui $mean] \
        [sta::time_sta_ui $low] [sta::time_sta_ui $high] [sta::time_sta_ui [expr {$high - $low}]] [dict size $pins] \
        [sta::time_sta_ui $port_off] $port_count]
    }
  }

  set handle [open $::env(REPORTS_DIR)/channel_$stage.txt w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
  foreach corner $::env(CORNERS) {
    report_clock_skew -corner $corner >> $::env(REPORTS_DIR)/channel_$stage.txt
    report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/channel_$stage.txt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/channel_$stage.txt
  }
  report_clock_skew
}
