# Static IR map from a run's instance power

set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
file mkdir $out
foreach path [list $::env(IR_DB) $::env(IR_POWER)] {
  if {![file exists $path]} {
    puts "FAIL ir $level: missing input $path"
    exit 1
  }
}
puts "ir $level: reading $::env(IR_DB)"
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The solver takes each layer's sheet resistance from the database, where the flow's floorplan stage left it, so
# every layer up to the grid's top one must have one. No Liberty is read: with one loaded, the solver's drops came
# out some fifty times too large.
set top_level 1
foreach name $::env(IR_NETS) {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
for {set index 1} {$index <= $top_level} {incr index} {
  foreach name [list M$index V$index] {
    if {$name eq "V$top_level"} {
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getResistance] <= 0} {
      puts "FAIL ir $level: layer $name of the grid has no resistance in the database"
      exit 1
    }
  }
}

# Read each instance's power. The table names instances without the database's escapes.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
  puts "FAIL ir $level: $::env(IR_POWER) has an unknown header: $header"
  exit 1
}
set power [dict create]
set missing 0
set total 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![dict exists $instances $name] || ![string is double -strict $watts]} {
    incr missing
    continue
  }
  dict set power $name $watts
  set total [expr {$total + $watts}]
}
close $handle
if {$missing} {
  puts "FAIL ir $level: $missing rows of $::env(IR_POWER) name no instance of the database or are unreadable"
  exit 1
}

# Add each macro's own power, which the table leaves out: a partition's from its own run, an SRAM's fixed share.
# A name is a master, for every copy, or one instance.
set macro_mw [expr {[info exists ::env(IR_MACRO_MW)] ? $::env(IR_MACRO_MW) : {}}]
foreach {master milliwatts} $macro_mw {
  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master && [string map {\\ {}} [$inst getName]] ne $master} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    dict set power $name [expr {[dict get $power $name] + $milliwatts * 1e-3}]
    set total [expr {$total + $milliwatts * 1e-3}]
    incr copies
  }
  if {$copies == 0} {
    puts "FAIL ir $level: no instance of $master takes its $milliwatts mW"
    exit 1
  }
  puts [format "ir %s: %d instances of %s draw %.3f mW more each" $level $copies $master $milliwatts]
}
dict for {name watts} $power {
  psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $watts
}
puts [format "ir %s: %d instances draw %.3f mW" $level [dict size $power] [expr {$total * 1e3}]]

# Read the feed points of a sign-off [power.sources] table: each is a layer, x and y in um on the net's wires
set sources [dict create]
if {[info exists ::env(IR_SOURCES)] && $::env(IR_SOURCES) ne ""} {
  set handle [open $::env(IR_SOURCES)]
  set net_name ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+)\s*=\s*\[} $line -> found]} {
      set net_name $found
    }
    if {[regexp {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $line -> layer x y]} {
      dict lappend sources $net_name [list $layer $x $y]
    }
  }
  close $handle
}

# Feed a net at its points: a pin box across the wire under each point, as long as the wire is wide. Its own
# pins become plain wires. Without points, the net is fed over its pins.
proc feed {net points} {
  global block tech level
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net "[$net getName]_feed"]
  }
  set pin [odb::dbBPin_create $port]
  set placed 0
  foreach point $points {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set found ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {$found eq "" && ![$box isVia] && [$box getTechLayer] eq $layer
            && $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set found $box
        }
      }
    }
    if {$found eq ""} {
      continue
    }
    set half [expr {min([$found getDX], [$found getDY]) / 2}]
    if {[$found getDX] < [$found getDY]} {
      odb::dbBox_create $pin $layer [$found xMin] [expr {$y - $half}] [$found xMax] [expr {$y + $half}]
    } else {
      odb::dbBox_create $pin $layer [expr {$x - $half}] [$found yMin] [expr {$x + $half}] [$found yMax]
    }
    incr placed
  }
  $pin setPlacementStatus FIRM
  if {$placed < [llength $points]} {
    puts "FAIL ir $level: [expr {[llength $points] - $placed}] feed points of [$net getName] lie on none of its wires"
    exit 1
  }
  puts "ir $level: [$net getName] fed at $placed points"
}

# Solve each supply net at the corner's voltage.
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $::env(IR_VDD)
  }
  if {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
foreach name $::env(IR_NETS) {
  set net [$block findNet $name]
  if {[dict exists $sources $name]} {
    feed $net [dict get $sources $name]
  } else {
    puts "ir $level: $name fed over its pins"
  }
  puts "ir $level: solving $name"
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
}
