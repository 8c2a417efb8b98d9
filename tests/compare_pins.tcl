# Pin positions of the reduced revision against the base
#   tclsh tests/compare_pins.tcl BASE.def REDUCED.def

lassign $argv base_file reduced_file
if {$reduced_file eq ""} {
  puts stderr "usage: tclsh tests/compare_pins.tcl BASE.def REDUCED.def"
  exit 2
}

# Die and pin shapes of a DEF, each shape as {layer x0 y0 x1 y1} in database
# units, turned and moved by the pin's placement
proc read_pins {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
    error "$file: no DIEAREA"
  }
  set die [list $x0 $y0 $x1 $y1]
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "$file: no PINS section" }
  set pins {}
  regsub -all {\n\s*- } "\n$section" "\x01" marked
  foreach entry [lrange [split $marked "\x01"] 1 end] {
    set name [lindex $entry 0]
    set shapes {}
    foreach port [lrange [split [string map {"+ PORT" "\x01"} $entry] "\x01"] 0 end] {
      set layers [regexp -all -inline {\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port]
      if {![regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $port -> px py orient]} continue
      foreach {- layer ax ay bx by} $layers {
        set corners {}
        foreach {dx dy} [list $ax $ay $bx $by] {
          switch $orient {
            N  { lappend corners [expr {$px + $dx}] [expr {$py + $dy}] }
            S  { lappend corners [expr {$px - $dx}] [expr {$py - $dy}] }
            W  { lappend corners [expr {$px - $dy}] [expr {$py + $dx}] }
            E  { lappend corners [expr {$px + $dy}] [expr {$py - $dx}] }
            FN { lappend corners [expr {$px - $dx}] [expr {$py + $dy}] }
            FS { lappend corners [expr {$px + $dx}] [expr {$py - $dy}] }
            FW { lappend corners [expr {$px + $dy}] [expr {$py + $dx}] }
            FE { lappend corners [expr {$px - $dy}] [expr {$py - $dx}] }
            default { error "$file: pin $name turned $orient" }
          }
        }
        lassign $corners cx0 cy0 cx1 cy1
        lappend shapes [list $layer [expr {min($cx0, $cx1)}] [expr {min($cy0, $cy1)}] \
          [expr {max($cx0, $cx1)}] [expr {max($cy0, $cy1)}]]
      }
    }
    dict set pins $name [lsort $shapes]
  }
  list $die $pins
}

# Shapes moved so that a corner of the die is the origin
proc relative {shapes x y} {
  lmap shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    list $layer [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
  }
}
proc place {shapes} {
  if {![llength $shapes]} { return "none" }
  lassign [lindex $shapes 0] layer x0 y0 x1 y1
  format "%s %.3f %.3f" $layer [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]
}

lassign [read_pins $base_file] base_die base_pins
lassign [read_pins $reduced_file] reduced_die reduced_pins
puts "pins: [dict size $base_pins] in the base, [dict size $reduced_pins] in the reduced revision"
lassign $base_die base_x0 base_y0 base_x1 base_y1
lassign $reduced_die reduced_x0 reduced_y0 reduced_x1 reduced_y1
puts [format "pins: base die %.2f x %.2f um, reduced die %.2f x %.2f um" \
  [expr {($base_x1 - $base_x0) / 1000.0}] [expr {($base_y1 - $base_y0) / 1000.0}] \
  [expr {($reduced_x1 - $reduced_x0) / 1000.0}] [expr {($reduced_y1 - $reduced_y0) / 1000.0}]]

# South pins count from the south-west corner and keep their x, all others
# from the north-west corner
set failures 0
set kept 0
set south {}
foreach name [lsort -dictionary [dict keys $base_pins]] {
  set shapes [dict get $base_pins $name]
  set on_south [expr {[llength $shapes] && [lindex $shapes 0 2] == $base_y0}]
  if {![dict exists $reduced_pins $name]} {
    puts "  FAIL $name is missing from the reduced revision"
    incr failures
    continue
  }
  set other [dict get $reduced_pins $name]
  if {$on_south} {
    set before [relative $shapes $base_x0 $base_y0]
    set after [relative $other $reduced_x0 $reduced_y0]
    lappend south [list [lindex $shapes 0 1] $name]
  } else {
    set before [relative $shapes $base_x0 $base_y1]
    set after [relative $other $reduced_x0 $reduced_y1]
    incr kept
  }
  set verdict [expr {$before eq $after ? "same" : "DIFFERENT"}]
  puts [format "  %-24s %-5s base %-28s reduced %-28s %s" $name [expr {$on_south ? "south" : "kept"}] \
    [place [relative $shapes $base_x0 $base_y1]] [place [relative $other $reduced_x0 $reduced_y1]] $verdict]
  if {$before ne $after} { incr failures }
}
foreach name [dict keys $reduced_pins] {
  if {![dict exists $base_pins $name]} {
    puts "  FAIL $name is new in the reduced revision"
    incr failures
  }
}

# South pins keep their order along the edge
set order [lmap entry [lsort -integer -index 0 $south] {lindex $entry 1}]
set reduced_order [lmap entry [lsort -integer -index 0 [lmap name $order {
  list [lindex [dict get $reduced_pins $name] 0 1] $name
}]] {lindex $entry 1}]
if {$order ne $reduced_order} {
  puts "  FAIL south pins change order"
  incr failures
}

puts "pins: $kept kept pins and [llength $south] south pins compared, $failures differences"
if {$failures} { exit 1 }
puts "pins: the reduced revision keeps every pin"
