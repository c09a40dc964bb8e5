# Netlist and parasitics of one level for flat timing

set level $::env(FLAT_LEVEL)
set out $::env(FLAT_OUT)
file mkdir $out

# libraries and database
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
if {![file exists $::env(FLAT_DB)]} {
  puts "FAIL flat views: $level has no database at $::env(FLAT_DB)"
  exit 1
}
puts "flat views: reading $level from $::env(FLAT_DB)"
read_db $::env(FLAT_DB)

# Write the netlist without physical cells, so that both levels link in one session.
write_verilog $out/$level.v
puts "flat views: wrote $out/$level.v"

# Estimate the wires from placement where no extracted parasitics exist yet.
if {$::env(FLAT_ESTIMATE) == 1} {
  source $::env(FLAT_RC)
  estimate_parasitics -placement -spef_file $out/$level.spef
  puts "flat views: wrote $out/$level.spef, estimated from placement"
}
