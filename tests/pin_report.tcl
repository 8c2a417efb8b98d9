# Pin report of the reduced revision against the base
#   tclsh tests/pin_report.tcl BASE.def REDUCED.def REPORT.rst

source [file join [file dirname [info script]] .. flow views pins.tcl]

lassign $argv base_file reduced_file report_file
if {$report_file eq ""} {
  puts stderr "usage: tclsh tests/pin_report.tcl BASE.def REDUCED.def REPORT.rst"
  exit 2
}

lassign [def_pins $base_file] base_die base_pins
lassign [def_pins $reduced_file] reduced_die reduced_pins
lassign $base_die base_x0 base_y0 base_x1 base_y1
lassign $reduced_die reduced_x0 reduced_y0 reduced_x1 reduced_y1
puts "pins: [dict size $base_pins] in $base_file, [dict size $reduced_pins] in $reduced_file"

# Move of the south edge, with the north-west corner held
set rise [expr {($base_y1 - $base_y0) - ($reduced_y1 - $reduced_y0)}]
puts [format "pins: base die %.2f x %.2f um, reduced die %.2f x %.2f um, south edge %.2f um higher" \
  [expr {($base_x1 - $base_x0) / 1000.0}] [expr {($base_y1 - $base_y0) / 1000.0}] \
  [expr {($reduced_x1 - $reduced_x0) / 1000.0}] [expr {($reduced_y1 - $reduced_y0) / 1000.0}] [expr {$rise / 1000.0}]]

# Edge of a shape, and the shape counted from its die's north-west corner:
# x east of the west edge and depth below the north edge
proc edge_of {shape die} {
  lassign $shape layer x0 y0 x1 y1
  lassign $die left bottom right top
  if {$y0 == $bottom} { return south }
  if {$y1 == $top} { return north }
  if {$x0 == $left} { return west }
  if {$x1 == $right} { return east }
  return inside
}
proc from_corner {shape die} {
  lassign $shape layer x0 y0 x1 y1
  lassign $die left bottom right top
  list $layer [expr {$x0 - $left}] [expr {$top - $y1}] [expr {$x1 - $left}] [expr {$top - $y0}]
}
proc place {shape} {
  lassign $shape layer x0 depth0 x1 depth1
  format "%s %.3f %.3f" $layer [expr {($x0 + $x1) / 2000.0}] [expr {($depth0 + $depth1) / 2000.0}]
}

# Pair every shape of the base with the reduced revision's: the same shape
# for north, east and west pins, the same shape raised with the edge for
# south pins
set rows {}
set counts {}
set failures 0
set south {}
foreach name [lsort -dictionary [dict keys $base_pins]] {
  set others {}
  if {[dict exists $reduced_pins $name]} {
    set others [lmap shape [dict get $reduced_pins $name] { from_corner $shape $reduced_die }]
  } else {
    puts "pins: FAIL $name is missing from the reduced revision"
    incr failures
  }
  foreach shape [dict get $base_pins $name] {
    set edge [edge_of $shape $base_die]
    set before [from_corner $shape $base_die]
    lassign $before layer x0 depth0 x1 depth1
    set expected [expr {$edge eq "south" ? [list $layer $x0 [expr {$depth0 - $rise}] $x1 [expr {$depth1 - $rise}]] : $before}]
    set index [lsearch -exact $others $expected]
    if {$index < 0} {
      # Nearest shape on the same layer, to show where the pin went
      set after ""
      set best ""
      foreach other $others {
        if {[lindex $other 0] ne $layer} continue
        set distance [expr {abs([lindex $other 1] - $x0) + abs([lindex $other 2] - [lindex $expected 2])}]
        if {$best eq "" || $distance < $best} { set best $distance; set after $other }
      }
      if {$after ne ""} {
        set nearest [lsearch -exact $others $after]
        set others [lreplace $others $nearest $nearest]
      }
      set verdict DIFFERENT
      incr failures
    } else {
      set after $expected
      set others [lreplace $others $index $index]
      set verdict [expr {$edge eq "south" ? "raised" : "same"}]
    }
    if {$edge eq "inside"} {
      set verdict DIFFERENT
      incr failures
    }
    if {$edge eq "south" && $after ne ""} {
      lappend south [list $x0 [lindex $after 1] $name]
    }
    dict incr counts $edge,$verdict
    set move ""
    if {$after ne ""} { set move [format %.2f [expr {([lindex $before 2] - [lindex $after 2]) / 1000.0}]] }
    set along [expr {$edge in {north south} ? $x0 : $depth0}]
    lappend rows [list $edge $name [place $before] [expr {$after eq "" ? "none" : [place $after]}] $move $verdict $along]
  }
  if {[llength $others]} {
    puts "pins: FAIL $name has [llength $others] shapes in the reduced revision that the base lacks"
    incr failures
  }
}
foreach name [dict keys $reduced_pins] {
  if {![dict exists $base_pins $name]} {
    puts "pins: FAIL $name is new in the reduced revision"
    incr failures
  }
}

# South pins in the same order along the edge
set base_order [lmap entry [lsort -integer -index 0 $south] { lindex $entry 2 }]
set reduced_order [lmap entry [lsort -integer -index 1 $south] { lindex $entry 2 }]
set in_order [expr {$base_order eq $reduced_order}]
if {!$in_order} {
  puts "pins: FAIL south pins change order"
  incr failures
}

# Summary by edge
set summary {}
foreach edge {north east west south inside} {
  set same [expr {[dict exists $counts $edge,same] ? [dict get $counts $edge,same] : 0}]
  set raised [expr {[dict exists $counts $edge,raised] ? [dict get $counts $edge,raised] : 0}]
  set different [expr {[dict exists $counts $edge,DIFFERENT] ? [dict get $counts $edge,DIFFERENT] : 0}]
  if {$same + $raised + $different == 0} continue
  lappend summary [list $edge [expr {$same + $raised + $different}] $same $raised $different]
  puts [format "pins: %-6s %5d shapes, %5d in place, %5d raised with the edge, %d different" \
    $edge [expr {$same + $raised + $different}] $same $raised $different]
}

# Rows by edge, and along each edge from the north-west corner
set rows [lsort -integer -index 6 $rows]
set rows [concat {*}[lmap edge {north east west south inside} { lsearch -all -inline -index 0 $rows $edge }]]

# Write the report
proc table {rows} {
  set widths {}
  foreach row $rows {
    set column 0
    foreach cell $row {
      set width [string length $cell]
      if {[llength $widths] <= $column} { lappend widths $width }
      if {$width > [lindex $widths $column]} { lset widths $column $width }
      incr column
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set lines [list $rule]
  set first 1
  foreach row $rows {
    set cells {}
    foreach width $widths cell $row { lappend cells [format "%-*s" $width $cell] }
    lappend lines [string trimright [join $cells " "]]
    if {$first} { lappend lines $rule; set first 0 }
  }
  lappend lines $rule
  join $lines "\n"
}
set stream [open $report_file w]
set title "Pin positions of the reduced revision against the base"
puts $stream "$title\n[string repeat = [string length $title]]\n"
puts $stream "This report is generated by tests/pin_report.tcl from the final DEF of each revision
([file tail $base_file] of the base, [file tail $reduced_file] of the reduced revision). Positions are
the centre of each pin shape in um, as x from the west edge and depth below the north edge, so
that the north-west corner, where the block meets its neighbours, is held fixed. Supply pins
have one row for each shape.

The reduced die is [format %.2f [expr {($reduced_y1 - $reduced_y0) / 1000.0}]] um tall against [format %.2f [expr {($base_y1 - $base_y0) / 1000.0}]] um, so its south edge lies [format %.2f [expr {$rise / 1000.0}]] um higher.
North, east and west pins must keep their shapes exactly, and south pins must rise by that
height, at the same x and in the same order.
"
puts $stream [table [concat [list {Edge Shapes {In place} {Raised with edge} Different}] $summary]]
puts $stream "
South pins [expr {$in_order ? "keep" : "do not keep"}] their order along the edge. Differences in all: $failures.
"
puts $stream [table [concat [list {Edge Pin {Base (layer x depth)} {Reduced (layer x depth)} Rise Verdict}] \
  [lmap row $rows { lrange $row 0 5 }]]]
close $stream

puts "pins: [llength $rows] shapes compared, $failures differences, report in $report_file"
if {$failures} { exit 1 }
puts "pins: the reduced revision keeps every pin"
