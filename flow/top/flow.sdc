# Top constraints for the flow

# Leave scan_en and test_mode free and time every port, so that placement and
# repair see the functional and the shift paths at once. Sign-off holds the
# test controls and idles the unused ports per mode.
set clk_period 1000
set idle_ports none
source $::env(ZAE_ROOT)/constraints/zae_top_common.tcl

# The scan enable and test mode change only between shift and capture, and
# the chains shift at 10 ns, so their paths get the shift period here. Every
# sign-off mode holds both by case analysis.
set_multicycle_path -setup 10 -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 9 -from [get_ports {scan_en test_mode}]
# The crossing into ring_clk is likewise bounded by the shift period for them.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]

# Scan data moves only in shift, so the scan ports get the shift period too.
set_multicycle_path -setup 10 -from [get_ports {scan_in[*]}]
set_multicycle_path -hold 9 -from [get_ports {scan_in[*]}]
set_multicycle_path -setup 10 -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 9 -to [get_ports {scan_out[*]}]
