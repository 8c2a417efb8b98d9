# Reduced revision with one north pin moved by a track, for the pin comparison
#   tclsh tests/cases/move_pin.tcl REDUCED.def MOVED.def

lassign $argv source target
set stream [open $source]
set text [read $stream]
close $stream

# Move the first acquisition pin 0.46 um east
if {![regexp -indices {\n\s*- acq_data\[0\] [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) } $text -> x]} {
  error "no placed acq_data\[0\] in $source"
}
lassign $x first last
set moved [expr {[string range $text $first $last] + 460}]
set text [string replace $text $first $last $moved]

set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "moved acq_data\[0\] to x $moved in $target"
