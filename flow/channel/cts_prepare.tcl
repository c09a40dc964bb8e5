# Before the clock tree

# Clock wires keep the platform's estimate. With M5's resistance in its place, the tree builder saw the gate
# branches' long nets into the SRAM channels as short, and after global routing their registers came 160 ps after
# the others.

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

# Give each SRAM channel its own copy of a clock gate whose registers lie in more than one channel. The channels
# between the SRAMs are open only to the north, so one gate's tree reached the far channel across the SRAMs, where
# its wires detour on M6 between the straps and the tree builder, which balances straight wires, came 100 ps late.
set block [ord::get_db_block]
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
  dict unset groups -1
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
    set name "[$gate getName]_channel$zone"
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
    puts "cts: [$gate getName] gives [llength $iterms] registers in channel $zone to a copy of its own"
  }
}
puts "cts: $clones clock gates copied into the SRAM channels"
