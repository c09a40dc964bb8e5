# Channel partition, constraints for the flow

# Functional clocks with scan_en and test_mode left free, so that the flow also repairs shift and capture paths.
set clk_period 1000
source $::env(ZAE_ROOT)/constraints/zae_channel_common.tcl
