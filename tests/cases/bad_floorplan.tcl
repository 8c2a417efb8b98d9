# Damaged copy of the placed design

source flow/settings.tcl
read_db $checkpoint(placed)
set block [ord::get_db_block]

# Mirror the first macro, so that its write port faces the end channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MXR90
    $inst setLocation [$box xMin] [$box yMin]
    puts "damage: [$inst getName] turned MXR90"
    break
  }
}

# Drop the keep-out of one channel
set region [lindex [$block getRegions] 1]
puts "damage: keep-out [$region getName] removed"
odb::dbRegion_destroy $region

# Move scan_en into the southern share of the west edge
set bpin [lindex [[$block findBTerm scan_en] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set y [ord::microns_to_dbu 1.0]
odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]
puts "damage: scan_en moved to y = 1 um"

# Cut one scan chain
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input ne "NULL"} {
    $scan_input disconnect
    puts "damage: [$inst getName] taken off its chain"
    break
  }
}

write_db $build/bad_floorplan.odb
