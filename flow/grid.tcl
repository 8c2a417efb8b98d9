# Power grid

source flow/settings.tcl
set stage_input $checkpoint(pins)
source flow/open.tcl

set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [ord::dbu_to_microns [$die yMax]]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set south_reserve [expr {ceil($south_share * $die_height / $row_height) * $row_height}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $fifo_macro} {
    lappend macros [list [[$inst getBBox] xMin] $inst]
  }
}
set macros [lmap pair [lsort -integer -index 0 $macros] {lindex $pair 1}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VSS -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails on met1, and met4 straps from edge to edge with a pair in the middle
# of every channel
define_pdn_grid -name core -voltage_domains Core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
set first [lindex $macros 0]
set second [lindex $macros 1]
set macro_pitch [ord::dbu_to_microns [expr {[[$second getBBox] xMin] - [[$first getBBox] xMin]}]]
set met4_pitch [expr {round($macro_pitch / $met4_per_macro / 0.01) * 0.01}]
set channel_center [ord::dbu_to_microns [expr {([[$first getBBox] xMax] + [[$second getBBox] xMin]) / 2}]]
set met4_offset [expr {round(fmod($channel_center - [ord::dbu_to_microns [$core xMin]] - $met4_pitch / 4 - $met4_width / 2, $met4_pitch) / 0.01) * 0.01}]
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset -extend_to_boundary

# Wide met5 straps over the macros' met4 supply bars. At the south end of the
# strip the strap covers the outer bar and widens southward past the macro
# edge, at the north end it covers the inner bar and widens southward over the
# macro. The grid generator keeps only one of two straps this close, so each
# end feeds one net, and the macro's own supply ring joins its two ends.
set strip [[lindex $macros 0] getBBox]
set bars {}
foreach iterm [[lindex $macros 0] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || ![$net isSpecial]} continue
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "met4"} continue
      set shape [odb::Rect]
      $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      [[lindex $macros 0] getTransform] apply $shape
      lappend bars [list [$net getName] [$shape yMin] [$shape yMax]]
    }
  }
}
set bars [lsort -integer -index 1 $bars]
set bar_width [expr {round($bar_strap_width * $dbu)}]
lassign [lindex $bars 0] south_net south_low south_high
lassign [lindex $bars end-1] north_net north_low north_high
set straps [list \
  [list $south_net [expr {$south_high - $bar_width}] $south_high] \
  [list $north_net [expr {$north_high - $bar_width}] $north_high]]

# Regular met5 straps from the north edge down, clear of the bar straps and
# stopping above the southern share, so that every strap keeps its place
# when the south edge rises
set width [expr {round($met5_width * $dbu)}]
set spacing [expr {[[$tech findLayer met5] getSpacing]}]
set step [expr {round($met5_pitch / 2 * $dbu)}]
set lowest [expr {round($south_reserve * $dbu) + $spacing}]
set top [expr {[$core yMax] - $step / 2}]
set nets {VSS VDD}
for {set index 0} {$top - $index * $step - $width >= $lowest} {incr index} {
  set high [expr {$top - $index * $step}]
  set low [expr {$high - $width}]
  set clear 1
  foreach strap $straps {
    lassign $strap - strap_low strap_high
    if {$low < $strap_high + 2 * $spacing && $high > $strap_low - 2 * $spacing} { set clear 0 }
  }
  if {$clear} {
    lappend straps [list [lindex $nets [expr {$index % 2}]] $low $high]
  }
}
foreach strap $straps {
  lassign $strap net low high
  add_pdn_stripe -grid core -layer met5 -nets $net -number_of_straps 1 -pitch $met5_pitch \
    -width [ord::dbu_to_microns [expr {$high - $low}]] \
    -offset [ord::dbu_to_microns [expr {($low + $high) / 2 - [$core yMin]}]] -extend_to_boundary
}
puts "grid: [llength $straps] met5 straps, two of them over the macro bars"

# Vias between the layers, and from the macros' bars to met5
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}
define_pdn_grid -name macros -macro -cells $fifo_macro -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
pdngen -dont_add_pins

# Supply pins at the met5 strap ends on the east and west edges and the met4
# strap ends on the north edge, where the chip's grid meets the block
set depth [expr {round($supply_pin_length * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial
  set ends {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [$box getTechLayer]
      set shapes {}
      if {[$layer getName] eq "met5" && [$box xMin] == [$die xMin]} {
        lappend shapes [list [$box xMin] [$box yMin] [expr {[$box xMin] + $depth}] [$box yMax]]
      }
      if {[$layer getName] eq "met5" && [$box xMax] == [$die xMax]} {
        lappend shapes [list [expr {[$box xMax] - $depth}] [$box yMin] [$box xMax] [$box yMax]]
      }
      if {[$layer getName] eq "met4" && [$box yMax] == [$die yMax]} {
        lappend shapes [list [$box xMin] [expr {[$box yMax] - $depth}] [$box xMax] [$box yMax]]
      }
      foreach shape $shapes {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$shape
        $bpin setPlacementStatus FIRM
        dict incr ends [$layer getName]
      }
    }
  }
  puts "grid: $name pins at strap ends, $ends"
}

write_db $checkpoint(grid)
