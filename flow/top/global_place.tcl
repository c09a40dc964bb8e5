# After global placement

# Drop the spine's density cap, which serves the global placer only. The
# legalizer reads a partial blockage as a full one and moved every cell out
# of it, 157 um at most.
set capped 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if { [$blockage getMaxDensity] > 0 } {
    odb::dbBlockage_destroy $blockage
    incr capped
  }
}
puts "spine: $capped density caps removed after global placement"

source $::env(ZAE_ROOT)/flow/top/scan_stitch.tcl

# Put the placer's new buffers on the supply nets
global_connect

source $::env(ZAE_ROOT)/flow/top/check.tcl
