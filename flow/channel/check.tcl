# Checks after global placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Macros must be fixed, inside the core, on the 0.048 um grid that puts their pins on tracks, and apart.
set core [$block getCoreArea]
set grid [expr {round(0.048 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name at ($x $y) is off the 0.048 um grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check: [llength $macros] macros looked at"

# Every supply pin must be on a supply net of its kind, and both nets must be partition pins.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr unconnected] <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more supply pins are unconnected"
}
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [llength [$port getBPins]] == 0} {
    lappend failures "the partition has no $name pin"
  }
}

# The grid must reach every fixed instance. Cells are left out, since they are not on their rows before legalization.
foreach name {VDD VSS} {
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    lappend failures "power grid of $name: $message"
  }
}

# Read each mode's constraints on this database in a session of its own.
set database $::env(OBJECTS_DIR)/3_3_place_gp_check.odb
write_db $database
set constraints $::env(ZAE_ROOT)/constraints
set modes [list flow $::env(CHANNEL_FLOW_SDC) {} func $constraints/zae_channel_func.sdc {} \
  shift $constraints/zae_channel_shift.sdc scan_en capture $constraints/zae_channel_capture.sdc {}]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which leaves the gated registers unclocked in
# shift. There the endpoints are judged a second time with scan_en free, and only those left fail.
foreach {mode sdc free} $modes {
  set ::env(CHANNEL_CHECK_DB) $database
  set ::env(CHANNEL_CHECK_SDC) $sdc
  set ::env(CHANNEL_CHECK_FREE) $free
  set code [catch {exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(ZAE_ROOT)/flow/channel/check_mode.tcl 2>@1} output]
  set log $::env(LOG_DIR)/3_3_check_$mode.log
  set handle [open $log w]
  puts $handle $output
  close $handle
  set reading 0
  set found 0
  foreach line [split $output "\n"] {
    if {[string match "check: reading *" $line]} {
      set reading 1
    } elseif {[string match "check: constraints read" $line]} {
      set reading 0
    } elseif {$reading && [regexp {WARNING|ERROR|Error|Warning} $line]} {
      lappend failures "$mode: constraint: $line"
      incr found
    } elseif {[string match "check: FAIL *" $line]} {
      lappend failures "$mode: [string range $line 12 end]"
      incr found
    }
  }
  if {$code && !$found} {
    lappend failures "$mode: the check stopped, see $log"
  } elseif {!$code && ![string match "*check: PASS*" $output]} {
    lappend failures "$mode: the check gave no verdict, see $log"
  }
  puts "check: $mode constraints [expr {$found || $code ? "fail" : "pass"}]"
}

# report, and stop the flow on any failure
if {[llength $failures]} {
  foreach failure $failures {
    puts "check: FAIL $failure"
  }
  puts "check: [llength $failures] failures after global placement"
  exit 1
}
puts "check: PASS macros, supply pins and constraints of every mode"
