# Shift model with a longer hold on the ring's scan input, for the model check
#   tclsh tests/cases/long_scan_hold.tcl MODEL.lib LONG.lib

lassign $argv source target
set stream [open $source]
set text [read $stream]
close $stream

# Find the hold group of scan_in[15] on ring_clk
set pin [string first {pin("scan_in[15]")} $text]
if {$pin < 0} { error "no scan_in\[15\] in $source" }
set end [string first "pin(" $text [expr {$pin + 1}]]
if {$end < 0} { set end [string length $text] }
set at $pin
while 1 {
  set at [string first "timing()" $text $at]
  if {$at < 0 || $at > $end} { error "no hold of scan_in\[15\] on ring_clk in $source" }
  set next [string first "timing()" $text [expr {$at + 1}]]
  if {$next < 0 || $next > $end} { set next $end }
  set group [string range $text $at $next]
  if {[regexp {related_pin\s*:\s*"ring_clk"} $group] && [regexp {timing_type\s*:\s*hold_rising} $group]} break
  set at $next
}

# Add 0.1 ns to both of its tables
set values [regexp -all -inline -indices {values\([^)]*\)} $group]
if {[llength $values] != 2} { error "the hold of scan_in\[15\] has [llength $values] tables, not 2" }
foreach range [lreverse $values] {
  lassign $range first last
  set table [string range $group $first $last]
  set longer [regsub -all {\-?[0-9]+\.[0-9]+} $table {[format %.5f [expr {\0 + 0.1}]]}]
  set group [string replace $group $first $last [subst -nobackslashes -novariables $longer]]
}
set text [string replace $text $at $next $group]

set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "lengthened the hold of scan_in\[15\] on ring_clk by 0.1 ns in $target"
