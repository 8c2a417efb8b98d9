# Reduced outline from the base's scan-inserted netlist

source flow/settings.tcl
source flow/finish_settings.tcl
set stage_input $checkpoint(scan)
source flow/open.tcl

# Rise of the south edge: the southern share of the core's height, in whole
# rows. Everything else keeps its place, so that the die keeps its north-west
# corner and every strap and pin above the cut stays where it is.
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rise [expr {int(ceil($south_share * [$core dy] / double($row_height))) * $row_height}]
set die_bottom [expr {[$die yMin] + $rise}]
set core_bottom [expr {[$core yMin] + $rise}]
puts [format "reduced: south edge rises by %.2f um (%d rows)" [ord::dbu_to_microns $rise] [expr {$rise / $row_height}]]

# Outline and rows
set outline [odb::Rect]
$outline init [$die xMin] $die_bottom [$die xMax] [$die yMax]
$block setDieArea $outline
set core_outline [odb::Rect]
$core_outline init [$core xMin] $core_bottom [$core xMax] [$core yMax]
$block setCoreArea $core_outline
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] < $core_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "reduced: $removed rows removed, [llength [$block getRows]] left"

# Taps of the removed rows
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master && [[$inst getBBox] yMin] < $core_bottom} {
    odb::dbInst_destroy $inst
    incr taps
  }
}
puts "reduced: $taps taps removed"

# Taps at the ends of the new bottom row. Its cells at the row ends were
# within reach of a tap of the removed row below, and 16.6 um from one once
# it was gone.
set tap [[ord::get_db] findMaster $tap_master]
set reach [expr {round($tap_distance * [$tech getDbUnitsPerMicron])}]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] != $core_bottom} continue
  set xs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master && [[$inst getBBox] yMin] == $core_bottom} {
      lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    }
  }
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set ends {}
  if {$low - [$box xMin] > $reach} { lappend ends [$box xMin] }
  if {[$box xMax] - $high > $reach} { lappend ends [expr {[$box xMax] - [$tap getWidth]}] }
  foreach x $ends {
    set cell [odb::dbInst_create $block $tap TAP_REDUCED_[incr added]]
    $cell setOrient [$row getOrient]
    $cell setLocation $x $core_bottom
    $cell setPlacementStatus FIRM
  }
}
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB)$} -ground
global_connect
puts "reduced: $added taps added at the ends of the bottom row"

# Supply wires: drop the rails and vias of the removed rows, and cut the
# straps that cross the new south edge. A shape belongs to a removed row when
# its middle lies below the new core by more than half a rail.
set cut 0
set margin [expr {[[$tech findLayer met1] getWidth]}]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box yMin] < $die_bottom && [$box yMax] > $core_bottom + $row_height && ![$box isVia]} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $die_bottom [$box xMax] [$box yMax] \
          [$box getWireShapeType] [$box getDirection] [$box getWidth]
        odb::dbSBox_destroy $box
        incr cut
      } elseif {$middle < $core_bottom - $margin} {
        odb::dbSBox_destroy $box
        incr cut
      }
    }
  }
}
puts "reduced: $cut supply shapes removed or cut"

# South pins move north with the edge, with their x and order kept
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {![llength $boxes] || [[lindex $boxes 0] yMin] != [$die yMin]} continue
    set shapes [lmap box $boxes {
      list [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $rise}] [$box xMax] [expr {[$box yMax] + $rise}]
    }]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes { odb::dbBox_create $bpin {*}$shape }
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "reduced: $moved south pins moved north"

# Cells that stood in the removed rows go back into the core for placement
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set box [$inst getBBox]
  if {[$box yMin] < $core_bottom} {
    $inst setLocation [$box xMin] $core_bottom
  }
}

file mkdir $run
write_db $run/scan.odb
