# Channel partition constraints for every mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drive the inputs as the top does. Timing views are written without the driver, since write_timing_model would
# count it into every arc.
if {![info exists ::channel_timing_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# loads of the top
set_load 5 [all_outputs]

# clk interfaces: broadcast, flush, events, completions, reset, test controls and scan chains 0 to 4
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $clk_period}]
set interfaces {bc_* fl_* ev_* cpl_* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
set inputs [get_ports -filter "direction == input" $interfaces]
set outputs [get_ports -filter "direction == output" $interfaces]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# ring_clk interfaces: ring, ring reset and scan chain 5
set outside [at_mean_arrival ring_clk]
set budget [expr {0.4 * $ring_period}]
set interfaces {ring_in_* ring_out_* ring_rst_n scan_in[5] scan_out[5]}
set inputs [get_ports -filter "direction == input" $interfaces]
set outputs [get_ports -filter "direction == output" $interfaces]
set_input_delay {*}$outside -max $budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Crossings between the clocks pass only through synchronizers and handshakes. Bound each at 1 ns.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]

# Same bound from ring_clk to clk.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The two clocks have no phase relation, so a crossing has no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Same for crossings from ring_clk to clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
