# Top constraints for every mode

# Core clock; the mode sets clk_period and idle_ports
create_clock -name clk -period $clk_period [get_ports clk]

# Register ring clock at 100 MHz in every mode
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Drivers and loads outside the block
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Register ring, south edge, in every mode
set ring_in [get_ports {ring_in_valid ring_in_write ring_in_node* ring_in_addr* ring_in_wdata*}]
set ring_out [get_ports {ring_out_valid ring_out_error ring_out_rdata*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports, south edge: chains 0 to 45 run on clk, chain 46 on ring_clk
set scan_inputs {scan_en test_mode}
set scan_outputs {}
for {set chain 0} {$chain < 46} {incr chain} {
  lappend scan_inputs "scan_in\[$chain\]"
  lappend scan_outputs "scan_out\[$chain\]"
}
set scan_core_in [get_ports $scan_inputs]
set scan_core_out [get_ports $scan_outputs]
set scan_ring_in [get_ports {scan_in[46]}]
set scan_ring_out [get_ports {scan_out[46]}]

# Functional ports
set host_in [get_ports {host_cmd_valid host_cmd_zone* host_cmd_tag* host_cmd_sectors*
  host_data_tvalid host_data_tdata* host_data_tlast}]
set host_out [get_ports {host_cmd_ready host_data_tready}]
set cpl_in [get_ports cpl_ready]
set cpl_out [get_ports {cpl_valid cpl_tag* cpl_offset* cpl_status*}]
set pgm_in [get_ports {pgm_valid pgm_channel* pgm_slot* pgm_unit*}]
set dram_in [get_ports {dram_awready dram_wready dram_bvalid dram_bresp* dram_bid*}]
set dram_out [get_ports {dram_awvalid dram_awaddr* dram_awlen* dram_awsize* dram_awburst* dram_awid*
  dram_wvalid dram_wdata* dram_wstrb* dram_wlast dram_bready}]

# Host append, west edge
set_input_delay {*}$core -max 450 $host_in
set_input_delay {*}$core -min 0 $host_in
set_output_delay {*}$core -max 450 $host_out
set_output_delay {*}$core -min 0 $host_out

# Completions, west edge
set_input_delay {*}$core -max 400 $cpl_in
set_input_delay {*}$core -min 0 $cpl_in
set_output_delay {*}$core -max 400 $cpl_out
set_output_delay {*}$core -min 0 $cpl_out

# Program-complete events, north edge
set_input_delay {*}$core -max 400 $pgm_in
set_input_delay {*}$core -min 0 $pgm_in

# DRAM write port, east edge
set_input_delay {*}$core -max 500 $dram_in
set_input_delay {*}$core -min 0 $dram_in
set_output_delay {*}$core -max 500 $dram_out
set_output_delay {*}$core -min 0 $dram_out

# Scan chains and test mode at 40% of the period
set scan_budget [expr { 0.4 * $clk_period }]
set_input_delay {*}$core -max $scan_budget $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max $scan_budget $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 4000 $scan_ring_in
set_input_delay {*}$ring -min 0 $scan_ring_in
set_output_delay {*}$ring -max 4000 $scan_ring_out
set_output_delay {*}$ring -min 0 $scan_ring_out

# The mode names the ports that carry nothing in it
if { $idle_ports == "functional" } {
  # No traffic enters or leaves the functional ports while the chains shift.
  set_false_path -from [concat $host_in $cpl_in $pgm_in $dram_in]
  # Their outputs are not read while shifting either.
  set_false_path -to [concat $host_out $cpl_out $dram_out]
} elseif { $idle_ports == "scan" } {
  # Scan data moves only while the chains shift.
  set_false_path -from [get_ports {scan_in[*]}]
  # The scan outputs show the chains' last flops, which only a shift reads.
  set_false_path -to [get_ports {scan_out[*]}]
}

# Resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]

# Both resets are asynchronous and enter through a two-flop synchronizer, so
# bound their delay to the first stage instead of timing them to a clock edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No hold relation exists at an asynchronous input; the synchronizer takes either edge.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous and meet only in synchronizers and
# handshakes: bound every crossing to 1.0 ns so the handshake data settles
# before its synchronized control.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Crossings have no hold relation between unrelated edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
