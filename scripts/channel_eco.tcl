# Repair of the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
source $::env(ZAE_ROOT)/flow/channel/report.tcl
source $::env(ZAE_ROOT)/scripts/eco_common.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# Read the routed wires, extracted in a session before, into each corner. The placement estimate comes first, so
# that a net that the repair changes is estimated again from its pins, while every other net keeps its extracted
# wires.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
::channel_report eco_before

# Remember every instance's place and master and every net's pins, to find the nets that the repair touches
eco::remember

# The incremental global route follows every change from here on, with the stage's layers and capacities.
source $::env(ZAE_ROOT)/flow/channel/fastroute.tcl
global_route -start_incremental

# Buffer a scan output that its chain's last flop drives straight. The clock tree stage buffers them already, and
# this catches a database from before that.
set buffered 0
foreach port [lsort [lmap term [$block getBTerms] {$term getName}]] {
  if {![string match scan_out* $port]} {
    continue
  }
  set net [[$block findBTerm $port] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} {
    continue
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets [$net getName]] -buffer_name scan_out_buffer
  incr buffered
}
puts "eco: $buffered scan outputs buffered"

# Mend each clock buffer whose registers see too much slew. Sign-off judges clock slew at the typical corner; the
# worst over the loaded corners is at least that, and the target leaves margin. A buffer whose loads all lie far
# from it moves into their middle. A buffer with only some loads far away gets a twin beside it, on the same input,
# that drives those: an SRAM's clock pin at the end of a long wire then no longer slows the registers, and neither
# branch gains a stage.
set clock_target 50
set far [ord::microns_to_dbu 15]
eco::clock_slew_report eco_before $clock_target
lassign [eco::mend_clock_buffers $clock_target $far] moved twins

# Repair slew and capacitance, then setup with a margin, then hold with the delay cells freed. Each repair runs
# only when CHANNEL_ECO_REPAIRS names it, since every changed net costs the router a pass over the whole block.
set_dont_use $::env(DONT_USE_CELLS)
set repairs $::env(CHANNEL_ECO_REPAIRS)
puts "eco: repairs $repairs"
if {"slew" in $repairs} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin 10 -hold_margin 5
}
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
if {"hold" in $repairs} {
  repair_timing -hold -hold_margin 5 -setup_margin 5
}
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
eco::clock_slew_report eco_estimate $clock_target

# Legalize the new, resized and moved cells only: the others are locked meanwhile.
eco::legalize
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Find the nets of every new, moved or resized instance, and those whose pins changed
set changed [eco::find_touched]

# Route again, with their guides, the signal nets whose wires on M1 to M3 pass near a touched net's pin
eco::add_neighbours $::env(CHANNEL_ECO_WINDOW)

# Route only when the repair changed a net. A repair that changed nothing keeps the routed database as it is.
if {[dict size $::eco::touched] == 0} {
  puts "eco: no net changed, so nothing is routed again"
} else {
  set kept [eco::hold_kept_nets]
  puts "eco: $changed instances new, moved or resized, $moved clock buffers moved and $twins twinned;\
   [dict size $::eco::touched] nets routed again, $kept kept"
  eco::route $::env(CHANNEL_ROUTE_CORES) $::env(DETAILED_ROUTE_END_ITERATION) $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    5_4_eco_route
}

# Fill and write the stage's database. The new cells' supplies are connected only here: global_connect on a design
# with parasitics read from SPEF leaves the estimator in a state that stops every later repair (EST-0104).
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# Report on the new wires. The extraction comes after the database is written, since it rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
::channel_report eco
eco::clock_slew_report eco $clock_target
puts "eco: done"
