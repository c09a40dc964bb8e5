# Partition routing obstructions

# Block the partitions' M5 and used M6 bands as top-level obstructions, after the power grid so that pdngen's
# cuts onto the partitions' M6 straps are in place. The M6 ones keep the straps open to the supply nets.
source $::env(CHANNEL_BLOCKAGES)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "zae_channel"} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    utl::error FLW 951 "partition [$inst getName] in orientation $orient"
  }
  foreach blockage $partition_blockages {
    lassign $blockage name rule x1 y1 x2 y2
    set layer [$tech findLayer $name]
    set left [expr {[$box xMin] + [ord::microns_to_dbu $x1]}]
    set right [expr {[$box xMin] + [ord::microns_to_dbu $x2]}]
    if {$orient eq "MX"} {
      set low [expr {[$box yMax] - [ord::microns_to_dbu $y2]}]
      set high [expr {[$box yMax] - [ord::microns_to_dbu $y1]}]
    } else {
      set low [expr {[$box yMin] + [ord::microns_to_dbu $y1]}]
      set high [expr {[$box yMin] + [ord::microns_to_dbu $y2]}]
    }
    set obstruction [odb::dbObstruction_create $block $layer $left $low $right $high]
    if {$rule > 0} {
      $obstruction setEffectiveWidth [ord::microns_to_dbu $rule]
      $obstruction setExceptPGNetsObstruction
    }
    incr count
  }
}
puts "Partition blockages: $count obstructions"
