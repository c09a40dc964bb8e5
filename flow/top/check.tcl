# Top checks after global placement

set block [ord::get_db_block]
set failures {}

# Partitions must be fixed, inside the core and apart
set core [$block getCoreArea]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    lappend failures "partition [$inst getName] is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "partition [$inst getName] lies outside the core"
  }
  foreach other $partitions {
    set near [$other getBBox]
    if { [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax] } {
      lappend failures "partition [$inst getName] overlaps [$other getName]"
    }
  }
  lappend partitions $inst
}
if { [llength $partitions] != 8 } {
  lappend failures "found [llength $partitions] partitions, expected 8"
}
puts "check: [llength $partitions] partitions looked at"

# Every supply pin must be on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      if { [incr unconnected] <= 10 } {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if { $unconnected > 10 } {
  lappend failures "[expr { $unconnected - 10 }] more supply pins are unconnected"
}

# The grid must join the bump pins to every fixed instance
foreach name {VDD VSS} {
  if { [catch { check_power_grid -net $name -floorplanning } message] } {
    lappend failures "power grid of $name: $message"
  }
}

# Read each mode's constraints on this database in a session of its own. The
# flow's constraints time every port, so they alone judge unconstrained endpoints.
set database $::env(OBJECTS_DIR)/3_3_place_gp_check.odb
write_db $database
set constraints $::env(ZAE_ROOT)/constraints
set every {-no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay}
set modes [list flow $::env(ZAE_ROOT)/flow/top/flow.sdc {} [concat $every -unconstrained_endpoints] \
  func $constraints/zae_top_func.sdc {} $every \
  shift $constraints/zae_top_shift.sdc {scan_en test_mode} $every \
  capture $constraints/zae_top_capture.sdc {} $every]
foreach {mode sdc free flags} $modes {
  set ::env(TOP_CHECK_DB) $database
  set ::env(TOP_CHECK_SDC) $sdc
  set ::env(TOP_CHECK_FREE) $free
  set ::env(TOP_CHECK_FLAGS) $flags
  set code [catch { exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(ZAE_ROOT)/flow/top/check_mode.tcl 2>@1 } output]
  set log $::env(LOG_DIR)/3_3_check_$mode.log
  set handle [open $log w]
  puts $handle $output
  close $handle
  set reading 0
  set found 0
  foreach line [split $output "\n"] {
    if { [string match "check: reading *" $line] } {
      set reading 1
    } elseif { [string match "check: constraints read" $line] } {
      set reading 0
    } elseif { $reading && [regexp {WARNING|ERROR|Error|Warning} $line] } {
      lappend failures "$mode: constraint: $line"
      incr found
    } elseif { [string match "check: FAIL *" $line] } {
      lappend failures "$mode: [string range $line 12 end]"
      incr found
    }
  }
  if { $code && !$found } {
    lappend failures "$mode: the check stopped, see $log"
  } elseif { !$code && ![string match "*check: PASS*" $output] } {
    lappend failures "$mode: the check gave no verdict, see $log"
  }
  puts "check: $mode constraints [expr { $found || $code ? "fail" : "pass" }]"
}

# Stop the flow on any failure
if { [llength $failures] } {
  foreach failure $failures {
    puts "check: FAIL $failure"
  }
  puts "check: [llength $failures] failures after global placement"
  exit 1
}
puts "check: PASS partitions, supply pins, power grid and constraints of every mode"
