# Static IR map from the virus run's instance power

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
foreach library $::env(IR_LIBS) {
  read_liberty $library
}
read_db $::env(IR_DB)
set block [ord::get_db_block]

# The platform gives M8 and M9 no resistance, which stops the solver, so they take the extraction rules' values.
source $::env(IR_RC)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Give each instance the power of the virus run.
set handle [open $::env(IR_POWER)]
gets $handle header
if {[lrange [split $header \t] 0 5] ne {instance cell internal_w switching_w leakage_w total_w}} {
  puts "FAIL ir $level: $::env(IR_POWER) has an unknown header: $header"
  exit 1
}
set given 0
set missing 0
set total 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string is double -strict $watts]} {
    incr missing
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $watts
  set total [expr {$total + $watts}]
  incr given
}
close $handle
puts [format "ir %s: %d instances draw %.3f mW, %d rows not placed or unreadable" $level $given [expr {$total * 1e3}] $missing]
if {$missing} {
  puts "FAIL ir $level: $missing rows of $::env(IR_POWER) name no instance of the database"
  exit 1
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
foreach net $::env(IR_NETS) {
  puts "ir $level: solving $net"
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv
}
