# After the clock tree

source $::env(ZAE_ROOT)/flow/top/report.tcl

# Show where legalization put the trunk buffers
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^(ring_)?clk_(root|centre|west|east|tap_\d|remote_\d)$} [$inst getName]] } {
    lassign [$inst getLocation] x y
    puts [format "clock: %s at (%.1f, %.1f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Read the constraints again, so that the port budgets count from the tree's
# mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
::top_report cts_tree

# Balance the top's registers to the partitions' registers, then read the
# constraints again on the new mean arrival
source $::env(ZAE_ROOT)/flow/top/clock_balance.tcl
detailed_placement
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement
::top_report cts_before_repair

# Repair setup, then hold, at both corners. Every port input and every path
# between columns needs hold buffers against the 10% spread of the early and
# late clock below the taps, so allow more of them than the default. The
# platform bars the delay cells with every *xp* cell; free them for hold
# alone, since one gives what takes a string of BUFx2 at FF.
source $::env(ZAE_ROOT)/flow/top/clock_dont_touch.tcl
::top_clock_dont_touch 1
repair_timing_helper -setup
set delay_cells [get_lib_cells [lmap name $::env(TOP_HOLD_DELAY_CELLS) { format "*/%s_ASAP7_75t_*" $name }]]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 50
set_dont_use $delay_cells
::top_clock_dont_touch 0
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
::top_report cts
