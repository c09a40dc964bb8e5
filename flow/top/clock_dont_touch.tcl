# Clock cells out of repair

# Collect the buffers and inverters that drive a clock net, by walking down
# from the clock ports through them and the clock gates. The gates stay free:
# with a gate marked, repair_design could not buffer its enable (RSZ-3006).
# Their only master is barred from repair anyway.
proc ::top_clock_cells {} {
  set block [ord::get_db_block]
  set cells {}
  set seen {}
  set pending {}
  foreach name {clk ring_clk} {
    lappend pending [[$block findBTerm $name] getNet]
  }
  while { [llength $pending] } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]] || [dict exists $seen $inst] } {
        continue
      }
      if { [string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] != "CLK" } {
        continue
      }
      dict set seen $inst 1
      if { ![string match ICG* [[$inst getMaster] getName]] } {
        dict set cells $inst 1
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [dict keys $cells]
}

# Mark the clock cells dont_touch for repair, or clear the mark after it.
# Setup repair otherwise swaps the trunk and the balance buffers on the path
# to a failing clock gate to SLVT, which gains the gate nothing, since its
# registers share the path, but clocked the DRAM writer's port registers
# 177 ps ahead of the rest.
proc ::top_clock_dont_touch {mark} {
  set cells [::top_clock_cells]
  foreach inst $cells {
    $inst setDoNotTouch $mark
  }
  puts "clock: dont_touch [expr { $mark ? "set" : "cleared" }] on [llength $cells] clock cells"
}
