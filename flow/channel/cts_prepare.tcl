# Before the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M4 and M5, where the global router keeps every clock net above the leaves. The platform's
# 51 ohm/um is M2's figure: the tree builder then saw the long trunks as slow, and once routed on 20 ohm/um they came
# up to 23 ps early while long leaf nets on M2 and M3 came 20 ps late. Small sink clusters keep the leaves short.
set_wire_rc -clock -h_resistance 2.03083E-02 -h_capacitance 1.89434E-01 \
  -v_resistance 1.93005E-02 -v_capacitance 1.71593E-01

# Buffer each scan output beside its pin. The chains are stitched after the flow buffers its ports, so the last
# flop of each chain drives its port directly. The buffer drives the port alone, and is kept from timing repair.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffered 0
foreach port [$block getBTerms] {
  if {![string match {scan_out*} [$port getName]]} {
    continue
  }
  set net [$port getNet]
  set name "scan_out_buffer_$buffered"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $port disconnect
  $port connect $out
  set box [$port getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $dbu)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  incr buffered
}
puts "cts: $buffered scan outputs buffered at their pins"

# Take the SRAMs' clock pins off their nets. The tree builder would put them on a macro tree of their own, clocked
# apart from the registers that talk to them. They hang on the register tree once it is built.
set ::channel_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 940 "cts: [$inst getName] has no clock net"
  }
  lappend ::channel_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "cts: [llength $::channel_sram_clocks] SRAM clock pins taken off the tree"

# Give each SRAM channel, and the area north of the SRAMs, its own copy of a clock gate whose registers lie in more
# than one of them. The channels between the SRAMs are open only to the north, so one gate's tree reached the far
# channel across the SRAMs, where its wires detour on M6 between the straps and the tree builder, which balances
# straight wires, came 100 ps late. A tree over a channel and the north area put its branch buffers beside the next
# SRAM, whose nets the global router took round the SRAM's end, 200 ps late.
set sram_top 0
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set sram_top [expr {max($sram_top, [$box yMax])}]
    lappend edges [$box xMin] [$box xMax]
  }
}
set edges [lsort -integer $edges]

# Number the channels from west to east: channel k lies between the k-th pair of SRAM edges, the margins included.
proc ::channel_zone {x y sram_top edges} {
  if {$y >= $sram_top} {
    return -1
  }
  set zone 0
  foreach {low high} $edges {
    if {$x < $low} {
      return $zone
    }
    if {$x < $high} {
      return -1
    }
    incr zone
  }
  return $zone
}

set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }

  # group the gate's registers by channel
  set groups {}
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [::channel_zone $x $y $sram_top $edges] $iterm
  }
  if {[dict size $groups] < 2} {
    continue
  }

  # Keep the channel that holds the gate, or else the largest, on the gate itself.
  lassign [$gate getLocation] gate_x gate_y
  set home [::channel_zone $gate_x $gate_y $sram_top $edges]
  if {![dict exists $groups $home]} {
    set home [lindex [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups] 0]
  }

  # Place each copy at the mean column of its registers, level with the northernmost of them, and move them over.
  dict for {zone iterms} $groups {
    if {$zone == $home} {
      continue
    }
    set name "[$gate getName]_[expr {$zone < 0 ? "north" : "channel$zone"}]"
    set copy [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set top_y 0
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set top_y [expr {max($top_y, $y)}]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $iterms]}] $top_y
    $copy setPlacementStatus PLACED
    incr clones
    puts "cts: [$gate getName] gives [llength $iterms] registers [expr {$zone < 0 ? "north of the SRAMs" : "in channel $zone"}] to a copy of its own"
  }
}
puts "cts: $clones clock gates copied into the SRAM channels"

# Place each clock gate among its registers: at their middle when most of them lie north of the SRAMs, or else at
# the north mouth of the channel that holds most of them. The tree builder joins sinks by straight wires, and a net
# between gates in two channels is routed round the SRAM between them: at mid-channel such a net came 100 ps late.
set mouth [expr {$sram_top + 2 * $dbu}]
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  set zones {}
  foreach iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      dict lappend zones [::channel_zone $x $y $sram_top $edges] $x
    }
  }
  if {![llength $xs]} {
    continue
  }
  set largest [lindex [lsort -stride 2 -index 1 -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} \
    $zones] 0]
  if {$largest == -1} {
    set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set y [expr {max($y, $mouth)}]
  } else {
    set channel_xs [lsort -integer [dict get $zones $largest]]
    set x [lindex $channel_xs [expr {[llength $channel_xs] / 2}]]
    set y $mouth
  }
  lassign [$gate getLocation] old_x old_y
  $gate setLocation $x $y
  incr moved
  if {abs($old_x - $x) + abs($old_y - $y) > 20 * $dbu} {
    puts [format "cts: %s moved %.1f um to (%.1f %.1f), among its %d registers" [$gate getName] \
      [expr {(abs($old_x - $x) + abs($old_y - $y)) / double($dbu)}] [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] [llength $xs]]
  }
}
puts "cts: $moved clock gates placed among their registers"

# Legalise the moved cells, and fix the clock gates through the tree. The tree builder otherwise moves each gate to
# the middle of its tree, which for a gate of a channel lies over the SRAM beside it. The gates are free again after
# the tree.
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
set ::channel_fixed_gates {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [$gate getPlacementStatus] eq "PLACED"} {
    $gate setPlacementStatus FIRM
    lappend ::channel_fixed_gates [$gate getName]
  }
}
puts "cts: [llength $::channel_fixed_gates] clock gates fixed for the tree"
