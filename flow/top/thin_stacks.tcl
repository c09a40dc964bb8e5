# Thin the grid's via stacks from the M7 straps down to the M2 rails in a span of the spine
#
# Every M7 strap stands on a stack of vias (V2 to V6, with their M3 to M6 pads) at each rail of its net, every
# 0.54 um. In the spine's crowded stretch the router left four in five of its violations within half a micron of a
# strap, where the pads close M3 and M4 tracks at every rail. Here each rail keeps the stacks of every second strap
# of its net, alternating from rail to rail, so each rail is still fed every two strap pitches and each strap still
# feeds every second rail. The span is TOP_THIN_SPAN (x1 x2 in um) over the spine's rows; an empty span thins
# nothing. The procedure works on a placed or a routed database alike, since it only removes special shapes, and
# returns a line that says what it did.

proc top_thin_stacks {x1 x2} {
  uplevel #0 [list source [file join $::env(ZAE_ROOT) flow top numbers.tcl]]
  set block [ord::get_db_block]
  lassign $::fp_spine spine_lx spine_ly spine_ux spine_uy
  set pitch [dict get $::fp_m7 pitch]
  set stack_layers {M3 M4 M5 M6}
  # Keep the stacks near the clock trunk's buffers whole. With every second stack gone from x = 100 to 260 um, the
  # drop on VSS at a tap buffer rose from 1.01% to 1.66% of the supply. With the trunk guarded it was 1.38%, at the
  # root buffer of a gated tree at x = 186 um (clkbuf_0_clk_gates_1_out, the first buffer below column 1's gate
  # tap), so the roots of the trees below the taps (clkbuf_0_clk_gates_*, clkbuf_0_clk_registers_* and their
  # ring_clk twins) are kept whole too.
  set keep_x 6.0
  set keep_y 1.5
  set guarded {}
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_0_)?((clk|ring_clk)_(root|centre|west|east|tap|half|gates|registers))} [$inst getName]]} {
      set box [$inst getBBox]
      lappend guarded [list \
        [expr {[$box xMin] / double($dbu) - $keep_x}] [expr {[$box yMin] / double($dbu) - $keep_y}] \
        [expr {[$box xMax] / double($dbu) + $keep_x}] [expr {[$box yMax] / double($dbu) + $keep_y}]]
    }
  }
  set removed 0
  set stacks 0
  set kept 0
  foreach name {VDD VSS} {
    set first [dict get $::fp_m7 $name]
    set net [$block findNet $name]
    # Group the stack pieces by strap and rail
    set groups [dict create]
    set guard [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
        if {$x < $x1 || $x > $x2 || $y < $spine_ly || $y > $spine_uy} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          if {![regexp -nocase {^(grid_)?via(23|34|45|5_6|56|6_7|67)_} [$via getName]]} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ni $stack_layers} {
          continue
        }
        set strap [expr {round(($x - $first) / $pitch)}]
        if {abs($x - ($first + $strap * $pitch)) > 0.4} {
          continue
        }
        set rail [expr {round($y / 0.27)}]
        set near 0
        foreach area $guarded {
          lassign $area gx1 gy1 gx2 gy2
          if {$x >= $gx1 && $x <= $gx2 && $y >= $gy1 && $y <= $gy2} {
            set near 1
            break
          }
        }
        if {$near} {
          dict set guard [list $strap $rail] 1
        }
        dict lappend groups [list $strap $rail] $box
      }
    }
    dict for {key boxes} $groups {
      lassign $key strap rail
      incr stacks
      # Rails of one net stand 0.54 um apart, so rail/2 counts them
      if {(($strap + $rail / 2) % 2) == 0 || [dict exists $guard $key]} {
        incr kept
        continue
      }
      foreach box $boxes {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  return [format "%d of %d via stacks under the M7 straps kept at x = %.1f to %.1f um in the spine, %d shapes\
 removed; stacks near %d clock trunk buffers kept whole" $kept $stacks $x1 $x2 $removed [llength $guarded]]
}

# Take away the grid's via stacks (V2 to V6 with their M3 to M6 pads) at the rails where a piece stands within reach
# (um) of a port's pin. The south edge's pins alternate M5 and M7, and a pin that would fall under an M7 strap moves
# to M5, where it runs beside the strap's stack at the first rail: the router left M5 spacing, end-of-line and V4
# cut spacing there between VSS and six such pins. The strap keeps its other stacks. Returns a line that says what it
# did; a database without such stacks loses nothing.
proc top_clear_pin_stacks {reach} {
  uplevel #0 [list source [file join $::env(ZAE_ROOT) flow top numbers.tcl]]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($reach * $dbu)}]
  set pitch [dict get $::fp_m7 pitch]
  set areas {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  set removed 0
  set cleared 0
  foreach name {VDD VSS} {
    set first [dict get $::fp_m7 $name]
    set net [$block findNet $name]
    set groups [dict create]
    set near [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || ![regexp -nocase {^(grid_)?via(23|34|45|5_6|56|6_7|67)_} [$via getName]]} {
            continue
          }
        } elseif {[[$box getTechLayer] getName] ni {M3 M4 M5 M6}} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set strap [expr {round(($x - $first) / $pitch)}]
        if {abs($x - ($first + $strap * $pitch)) > 0.4} {
          continue
        }
        set key [list $strap [expr {round($y / 0.27)}]]
        dict lappend groups $key $box
        foreach area $areas {
          lassign $area ax1 ay1 ax2 ay2
          if {[$box xMax] > $ax1 && [$box xMin] < $ax2 && [$box yMax] > $ay1 && [$box yMin] < $ay2} {
            dict set near $key 1
            break
          }
        }
      }
    }
    dict for {key flag} $near {
      foreach box [dict get $groups $key] {
        odb::dbSBox_destroy $box
        incr removed
      }
      incr cleared
    }
  }
  return [format "%d via stacks within %.2f um of a port's pin taken away, %d shapes removed" $cleared $reach $removed]
}
