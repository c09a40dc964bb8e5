# Power grid trial on a copy of the top database

set out $::env(IR_TRIAL_OUT)
set hooks $::env(IR_TRIAL_HOOKS)
puts "ir trial: reading $::env(IR_TRIAL_DB)"
read_db $::env(IR_TRIAL_DB)
set block [ord::get_db_block]

# Strip the signal wires, the supply grid and the bump pins, since the floorplan stage builds the grid on none.
# For a database that sign-off extracts, the signal wires stay.
set stripped 0
set keep [expr {[info exists ::env(IR_TRIAL_KEEP_WIRES)] && $::env(IR_TRIAL_KEEP_WIRES)}]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && !$keep} {
    odb::dbWire_destroy $wire
    incr stripped
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
puts "ir trial: $stripped signal nets and the supply grid removed"

# Build the grid from the trial's hooks. The solve feeds the nets at sign-off's points, so no bump pin is needed.
puts "ir trial: grid from $hooks/pdn.tcl"
source $hooks/pdn.tcl
pdngen

# Count the straps of each layer
foreach name {VDD VSS} {
  set count [dict create]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        dict incr count vias
      } else {
        dict incr count [[$box getTechLayer] getName]
      }
    }
  }
  puts "ir trial: $name shapes [lsort -stride 2 -index 0 $count]"
}
write_db $out
puts "ir trial: wrote $out"
