# Scan flops in place of plain flops

set db [ord::get_db]
set block [ord::get_db_block]

# find the scan enable net
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 920 "scan: the partition has no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# Swap each DFFHQN or DFFLQN for the SDFH or SDFL of the same drive and threshold voltage. ASAP7's scan flops have
# QN only, like these, and share their pin names. A cell is replaced by a new one of the same name, since a master
# swap needs equal pins.
set swapped {}
set refused {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|ICG)} $master]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|DFFASR)} $master]} {
      lappend refused "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    lappend refused "[$inst getName] ($master)"
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  dict incr swapped [$scan_master getName]
}

# A flop without a scan twin, such as one with an asynchronous reset, or a latch stops the flow.
if {[llength $refused]} {
  utl::error FLW 921 "scan: [llength $refused] cells have no scan equivalent: [lrange $refused 0 9]"
}
set total 0
dict for {master count} $swapped {
  incr total $count
  puts "scan: $count $master"
}
puts "scan: $total flops swapped to scan flops, SE on scan_en"
