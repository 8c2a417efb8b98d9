# LEF abstract of a final layout

source flow/settings.tcl
source flow/finish_settings.tcl
set views $run/views
file mkdir $views
read_db $checkpoint(final)

# Close every layer that the block uses over its whole area, instead of
# giving its wires grown shapes. Signal routing takes met1 to met5 and the
# grid met4 and met5, so no layer is free over the block, and shapes with
# gaps would only invite a parent's router into a layout that was never
# checked for it. Pins keep their exact shapes at the edges.
set written $views/amf_$variant.written.lef
write_abstract_lef -bloat_occupied_layers $written

# Count the abstract from the die's lower left corner. The abstract is
# written from the design's origin, and the reduced revision's die starts
# above it, so its size would hold the removed rows. FOREIGN keeps the GDS,
# which stays at the design's origin, in place.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set x0 [expr {double([$die xMin]) / $units}]
set y0 [expr {double([$die yMin]) / $units}]
set width [expr {double([$die dx]) / $units}]
set height [expr {double([$die dy]) / $units}]
proc microns {value} {
  if {abs($value) < 0.0005} { return 0 }
  regsub {\.?0+$} [format %.3f $value] {}
}
set stream [open $written]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set output [open $views/amf_$variant.lef w]
foreach line $lines {
  if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent a b c d]} {
    set line "${indent}RECT  [microns [expr {$a - $x0}]] [microns [expr {$b - $y0}]] [microns [expr {$c - $x0}]] [microns [expr {$d - $y0}]] ;"
  } elseif {[regexp {^(\s*)SIZE\s} $line -> indent]} {
    set line "${indent}SIZE [microns $width] BY [microns $height] ;"
  } elseif {[regexp {^(\s*)FOREIGN\s+(\S+)} $line -> indent cell]} {
    set line "${indent}FOREIGN $cell [microns [expr {-$x0}]] [microns [expr {-$y0}]] ;"
  }
  puts $output $line
}
close $output
file delete $written
puts "abstract: $views/amf_$variant.lef, [microns $width] by [microns $height] um, GDS origin at [microns [expr {-$x0}]] [microns [expr {-$y0}]]"
