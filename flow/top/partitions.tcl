# Partition placement

source [file join [file dirname [info script]] numbers.tcl]

# Find the partitions by their master and take channel k from the instance name
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] != "zae_channel" } {
    continue
  }
  if { ![regexp {(\d+)\D*$} [$inst getName] -> index] || $index > 7 } {
    error "partition [$inst getName] has no channel number"
  }

  # Put channel k at column k mod 4 and row k / 4, the north row mirrored
  lassign [lindex $fp_partitions $index] - column row x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts "Placed [$inst getName] at column $column, row $row: ($x, $y) $orient"
  incr placed
}
if { $placed != 8 } {
  error "found $placed partitions, expected 8"
}
