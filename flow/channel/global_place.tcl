# After global placement

source $::env(ZAE_ROOT)/flow/channel/scan_stitch.tcl

# put the placer's new buffers on the supply nets
global_connect

source $::env(ZAE_ROOT)/flow/channel/check.tcl
