# Top constraints for the flow

# Leave scan_en and test_mode free and time every port, so that placement and
# repair see the functional and the shift paths at once; sign-off holds the
# test controls and idles the unused ports per mode.
set clk_period 1000
set idle_ports none
source $::env(ZAE_ROOT)/constraints/zae_top_common.tcl
