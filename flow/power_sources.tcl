# Sign-off feed points from the supply pins of a DEF
#   tclsh flow/power_sources.tcl FINAL.def

set stream [open [lindex $argv 0]]
set text [read $stream]
close $stream
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} { error "no PINS section" }

regsub -all {\n\s*- } "\n$section" "\x01" marked
foreach entry [lrange [split $marked "\x01"] 1 end] {
  set name [lindex $entry 0]
  if {$name ni {VDD VSS}} continue
  set points {}
  foreach {- layer ax ay bx by px py} [regexp -all -inline {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N} $entry] {
    set x [expr {($px + ($ax + $bx) / 2.0) / 1000}]
    set y [expr {($py + ($ay + $by) / 2.0) / 1000}]
    lappend points [format {["%s", %.3f, %.3f]} $layer $x $y]
  }
  puts "sources.$name = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts "\]"
}
