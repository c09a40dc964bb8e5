# Final report at each corner

source $::env(ZAE_ROOT)/flow/channel/report.tcl

# The stock report reads the extracted parasitics for one corner only: read them for each.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
::channel_report final

# cell count, area and the share of SLVT cells, without fill, taps and decaps
set cells 0
set slvt 0
set area 0.0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] \
    || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set line [format "final: %d cells of %.0f um2 without fill and taps, %d SLVT (%.1f%%)" $cells $area $slvt \
  [expr {100.0 * $slvt / $cells}]]
puts $line
set handle [open $::env(REPORTS_DIR)/channel_final.txt a]
puts $handle $line
close $handle
