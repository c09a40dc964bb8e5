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
