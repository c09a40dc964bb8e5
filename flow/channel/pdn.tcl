# Partition power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, M5 straps upright and M6 straps across. The M6 straps are the partition's supply pins.
# pdngen takes the offset to the first strap's centre from the core's origin.
lassign $::env(CHANNEL_M5_STRAPS) m5_width m5_pitch m5_vdd m5_vss
lassign $::env(CHANNEL_M6_STRAPS) m6_width m6_pitch m6_vdd m6_vss
set core [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_vdd - $core_x}] \
  -spacing [expr {$m5_vss - $m5_vdd - $m5_width}] -starts_with POWER
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_vdd - $core_y}] \
  -spacing [expr {$m6_vss - $m6_vdd - $m6_width}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAMs' supply stripes run across them on M4, under the M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
