# Channel partition, constraints for the flow

# Functional clocks with scan_en and test_mode left free, so that the flow also repairs shift and capture paths.
set clk_period 1000
source $::env(ZAE_ROOT)/constraints/zae_channel_common.tcl

# The scan enable is held in every signed-off mode and switches between shift and capture only while the clocks run
# slow. The flow keeps its hold check and drops its setup check at the functional period.
set_false_path -setup -from [get_ports scan_en]
