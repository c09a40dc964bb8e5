# Top die and core

source [file join [file dirname [info script]] numbers.tcl]

# Set the die from the partition outline
set ::env(DIE_AREA) $fp_die
set ::env(CORE_AREA) $fp_core
puts "Top die $fp_die, core $fp_core, column pitch $fp_column_pitch um"
