# After global routing

source $::env(ZAE_ROOT)/flow/channel/report.tcl
estimate_parasitics -global_routing
::channel_report grt
