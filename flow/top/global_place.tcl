# After global placement

source $::env(ZAE_ROOT)/flow/top/scan_stitch.tcl

# Put the placer's new buffers on the supply nets
global_connect

source $::env(ZAE_ROOT)/flow/top/check.tcl
