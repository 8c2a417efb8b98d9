# Sign-off feed points from the supply pins of a DEF
#   tclsh flow/power_sources.tcl FINAL.def

set stream [open [lindex $argv 0]]
set text [read $stream]
close $stream
regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> - - die_x -
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "no PINS section" }

# The met5 straps end a little short of the east edge, so the east feeds
# sit 5.62 um in from it, on the strap
set east [expr {$die_x / 1000.0 - 5.62}]
regsub -all {\n\s*- } "\n$section" "\x01" marked
foreach entry [lrange [split $marked "\x01"] 1 end] {
  set name [lindex $entry 0]
  if {$name ni {VDD VSS}} continue
  set points {}
  foreach {- layer ax ay bx by px py} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $entry] {
    set x [expr {($px + ($ax + $bx) / 2.0) / 1000}]
    set y [expr {($py + ($ay + $by) / 2.0) / 1000}]
    if {$layer eq "met5" && $x > $east} { set x $east }
    lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
  }
  puts "sources.$name = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
}
