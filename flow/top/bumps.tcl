# Supply pins at the bumps

source [file join [file dirname [info script]] numbers.tcl]
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M9]
set half_pad [expr { [ord::microns_to_dbu $fp_pad] / 2 }]

# Give each supply net one port, with a pin on each of its M9 straps under each
# of its bumps, as wide as the strap and as long as the pad
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set port [$block findBTerm $net_name]
  if { $port == "NULL" } {
    set port [odb::dbBTerm_create $net $net_name]
  }
  $port setSigType [$net getSigType]
  $port setIoType INOUT
  set pins 0
  foreach bump $fp_bumps {
    lassign $bump bump_net bump_x bump_y
    if { $bump_net != $net_name } {
      continue
    }
    set x [ord::microns_to_dbu $bump_x]
    set y [ord::microns_to_dbu $bump_y]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] != $layer } {
          continue
        }
        if { [$wire xMin] > $x + $half_pad || [$wire xMax] < $x - $half_pad } {
          continue
        }
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $layer [$wire xMin] [expr { $y - $half_pad }] [$wire xMax] [expr { $y + $half_pad }]
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if { $pins == 0 } {
    error "no M9 strap of $net_name lies under its bumps"
  }
  puts "Placed $pins $net_name pins on M9 under its bumps"
}

source [file join [file dirname [info script]] partition_blockages.tcl]
