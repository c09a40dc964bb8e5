# After global routing

source $::env(ZAE_ROOT)/flow/top/report.tcl
::top_report grt
