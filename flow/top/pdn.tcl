# Top power grid

source [file join [file dirname [info script]] numbers.tcl]
lassign $fp_core core_lx core_ly

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails of the top's own rows
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Lay M7 straps at a whole fraction of the column pitch, so every partition
# sees the same straps; pdngen measures an offset to the centre of the first strap
set m7_width [dict get $fp_m7 width]
set m7_pitch [dict get $fp_m7 pitch]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch \
  -offset [expr { [dict get $fp_m7 VDD] - $core_lx }] \
  -spacing [expr { [dict get $fp_m7 VSS] - [dict get $fp_m7 VDD] - $m7_width }] \
  -starts_with POWER

# Close the edge strips. The strap pitch leaves the west edge 8 um from the first VSS strap and the east
# edge 11 um from the last VDD strap, and the port registers there drew their current that far along the
# rails, so each edge gets the missing net's strap on the M7 track nearest the core's edge.
set m7_track 0.064
set m7_first_track 0.016
set m7_inset [expr { $m7_width + $m7_track }]
lassign $fp_core core_lx core_ly core_ux core_uy
set west_strap [expr { $m7_first_track + ceil(($core_lx + $m7_inset - $m7_first_track) / $m7_track) * $m7_track }]
set east_strap [expr { $m7_first_track + floor(($core_ux - $m7_inset - $m7_first_track) / $m7_track) * $m7_track }]
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr { $west_strap - $core_lx }] \
  -nets VSS -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr { $east_strap - $core_lx }] \
  -nets VDD -number_of_straps 1

# Lay M8 straps across the die at the layer's widest, 2 um, with a VDD and a VSS strap every 6 um, which keeps the
# 1 um that the deck asks between long wide M8 edges. M8 carries power only, and 1.6 um every 8 um
# left the partitions' pins and the spine 0.9 to 1.0% down on the lateral path from the bumps.
set m8_width [dict get $fp_m8 width]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch [dict get $fp_m8 pitch] \
  -offset [expr { [dict get $fp_m8 VDD] - $core_ly }] \
  -spacing [expr { [dict get $fp_m8 VSS] - [dict get $fp_m8 VDD] - $m8_width }] \
  -starts_with POWER

# Lay M9 straps under every bump column, two pairs of VDD and VSS under each pad
set m9_width [dict get $fp_m9 width]
foreach first [dict get $fp_m9 first] {
  add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch [dict get $fp_m9 pitch] \
    -offset [expr { $first - $core_lx }] \
    -spacing [expr { [dict get $fp_m9 gap] - $m9_width }] -starts_with POWER
}

# Join the layers. pdngen's default arrays stand 34 nm apart on V6 and too close
# on V8, so the M2 to M7 stacks and the M8 to M9 cuts get the deck's pitches.
# Keep the M2 to M7 stacks two cuts wide. Across the whole strap, their M3 and M4
# pads closed some 15 M3 tracks under every strap at every rail, and the router
# left its violations in the spine there; the stack's single V5 cut carries the
# current in any case.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land the M7 straps on the partitions' M6 straps; pdngen's default V6 array
# stands too close for the deck, so space the cuts out.
define_pdn_grid -name partitions -macro -cells zae_channel -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Build the grid here and rework its vias to the kit's self-aligned rules. The
# flow's own pdngen call that follows then finds no grid left to build.
pdngen
source [file join [file dirname [info script]] grid_vias.tcl]
pdngen -reset
